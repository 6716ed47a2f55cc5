Top static IR drop
==================

The top's sign-off run on its final layout (``signoff run signoff/stirc.toml
--only size,structure,equiv,rtl,placement,macros,grid,routing,antenna,power,
ir,corners,parasitics,levels,goals``, layouts rebuilt from commit 8c190b8)
failed the drop at the top's share of 1.0% on both rails::

    PASS  power        5 of 5 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.1969 % (at most 1), 26.4 mV at u_lane1 (1976.88, 1022.18)
            fail drop/VSS: 1.8753 % (at most 1), 22.5 mV at u_lane1 (1966.88, 1022.18)

The worst point is in the middle of ``u_lane1``, the farthest from the five
taps of each rail on the north and south edges. TopMetal2's preferred
direction in the kit is horizontal, so its 10 um straps at an 80 um pitch run
east to west across the lanes and carry no current north or south. That
current flows on TopMetal1 alone: the lanes' 5 um straps at a 60 um pitch and
their continuations in the channels. The drop is therefore set by TopMetal1
over half the die's height (about 1.26 mm) and grows towards the middle
lanes.

The fix needs the north-south path widened: wider TopMetal1 straps in the
lanes and channels (a lane change, since they are the lane's supply pins),
or vertical TopMetal2 straps from the taps down the die, which the grid
generator does not draw against the layer's direction and would need drawing
by script. Neither was tried in this session; the miss stands in
``signoff/pending``.

The lane's own drop is 0.036% of 1.2 V at 49.4 mW (``lane_signoff.rst``), so
the levels' sum is dominated by the top.

In the same run, routing, levels and goals had not reported after 30 minutes
when the session ended, and drc, lvs and mutants were not part of it; they
are not counted as passed.

The cause turned out to be narrower than this: the top's TopMetal1 straps
lay 7.5 um off the lanes' straps and stopped short of each lane, so nothing
continued them across the channels. The second pass aligned them, bridged
every channel and widened the TopMetal2 straps (``second_pass.rst``).

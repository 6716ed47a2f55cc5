Antennas across the lane edge
=============================

The top places an ``sg13g2_antennanp`` beside each lane input and each gate
that a lane output drives before global routing (``top_route.rst``), because
the lane's abstract carries no diode. Sign-off's antenna and DRC checks run
the kit's antenna deck, which counts a diode anywhere on a net as protection
on every layer. A top net into a lane reaches the lane's own diode only
through the lane's upper metal, so the stock deck would pass it without the
top's diodes too.

``make antenna-top`` (``flow/checks.mk``) now runs a copy of the kit's deck,
derived from it at run time, in which a diode protects a net only on the
layers that already join it. It reads the merged GDS of the top, lanes
included, and fails on any marker, on a report that can't be read, or on one
that lacks any of the deck's 31 rules. ``make signoff`` runs it beside the
top's sign-off runs.

Results
-------

The 1.2 layouts of both products (GDS of the release commit's layouts,
DEFs b15a724774b0, a3d5e0136e0b, 5cdd4a37adce and ccecb4172f45), one thread
each:

================================== ========= ============
GDS                                markers   run time
================================== ========= ============
top, 96 carriers (T18)             0         37 min
top, 128 carriers (T19)            0         43 min
lane, 96 carriers (R11)            0         19 min
lane, 128 carriers (R12)           0         21 min
top T18 without the top's diodes   556       38 min
same, the kit's deck as shipped    0         37 min
================================== ========= ============

The last two rows are the check on a bad input: a copy of T18's GDS with the
769 ``sg13g2_antennanp`` instances of the top cell deleted (the lanes' own
diodes kept). The derived deck marks 138 gates, whose cumulative ratio is
over the limit from Metal4 up (2 of them from Metal2 up), and the check
fails::

    antenna: nodiodes: Ant.b_Metal4: 138 markers
    ...
      Ant.b_Metal4 at (3721.98, 2005.74) to (3722.11, 2006.58) um
    antenna: nodiodes: 556 markers over 31 rules

The kit's deck as shipped finds no marker on the same copy, so the top's
diodes are what the derived deck judges.

``make antenna-top`` and ``make PRODUCT=stirc128 antenna-top`` on commit
565f05f then ran the same on both tops from the make target, beside other
runs, in 31 and 33 minutes::

    antenna: stirc: 0 markers over 31 rules The lanes were run once by hand
with the same deck; the make target reads the top only, whose merged GDS
holds the lanes.

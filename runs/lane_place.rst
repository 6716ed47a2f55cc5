Lane placement
==============

The lane was placed at full size at 7.518 ns with the scan flops swapped in
after the floorplan, 3% setup uncertainty, 5% derates and an ideal clock.

R03 ran global placement on wire length alone, as advised for the stock scan
insertion. It missed by 2.18 ns (TNS -443 ns): the placer spread the
multiplier and distance-unit cones and repair could not recover them. Here
the flops are swapped by script after the floorplan, so the reason for that
advice does not apply, and R04 turned timing-driven placement on with the
same floorplan.

R04 (``make place-lane``, commit 9af5fd4): die 3,553.9 x 574.6 um, 53,631
placed cells, 5,759 scan flops, utilization 52.9% as sized and 55.1% after
placement, worst setup slack +0.025 ns, TNS 0. From the report::

    worst setup path by unit of its endpoint (slack, failing endpoints, start, end):
      u_cholesky     0.290      0  u_rst_sync.stage2 -> u_cholesky.store[7][29]/RESET_B
      u_mac          0.670      0  u_mac...b_re[1]/Q -> u_mac...product_im[24]/D
      u_mem_ant0     0.652      0  u_mem_ant0...u_macro/A_DOUT[2] -> u_mem_ant0.dout[2]/D
      u_mem_surv     0.531      0  u_bist.mem_bist_data/Q -> u_mem_surv...u_macro/A_BIST_DIN[63]
      u_viterbi      0.025      0  u_rst_sync.stage2 -> u_viterbi...u_acs.metric[2]/RESET_B

The worst path is reset recovery from the lane's synchronizer to the
Viterbi's metric registers, which the clock tree and its repair will
buffer. The SRAM reads have 0.65 ns or more.

``lane_place.png`` shows the four memories in one row along the north edge,
pins facing south, in data-flow order. The placer put the MAC array under the
prefiltered memory and the solver under the second burst memory, not in the
plan's order, because no fence holds the units. Timing meets, so this is left
as placed and listed as a difference from the plan.

Unchecked here: hold (about -0.64 ns before repair on an earlier placement),
clock tree, routing and IR drop.

keyed_top_route_1
=================

The keyed top (``eco/keyed/rtl.patch`` of commit ``ab060cd``) on the
keyed lane of keyed_lane_route_2, built by ``make keyed-lane-views
keyed-top-final`` on the base top's floorplan scripts: the same outline,
pin record, columns, regions and grid. Synthesis to GDS took 7 min, and
routing was clean.

The top's tree stage balanced the keyed lanes by the mean arrival at their
registers (287.9 ps at SS from the lane's clock pin, 7,307 registers)::

   [INFO FLW-0951] block clock: u_lane0/clk 27.4 ps ahead of the top's registers, 1 buffers, 4.6 ps after
   [INFO FLW-0951] block clock: u_lane3/clk 51.7 ps ahead of the top's registers, 2 buffers, 5.3 ps after

================================ ================ ================
figure (flow's own timing)       top_route_13     keyed top
================================ ================ ================
setup at SS, func                +49.6 ps         +41.6 ps
hold at FF, func                 +8.1 ps          +7.0 ps
setup at SS, shift               +247.2 ps        +230.6 ps
crowded gcell edges after repair 1,370, all with  1,502, all with
                                 free tracks      free tracks
router violations                0                0
================================ ================ ================

A sign-off run of the layout checks alone (without DRC, the bench,
coverage, mutants, gate simulation, power and IR, run
``build/signoff/top_keyed.layout``, 32 min on 6 threads) passed 20 checks,
among them frozen (pins, pin order and outline as in top_route_13),
equivalence, LVS, routing, clocks and slack::

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   ERROR goals        2 of 4 items passed
   figures: synth_cells=33428 cell_area_um2=6514.7 setup_slack_ns=0.06641 hold_slack_ns=0.006898

The goals on engine occupancy need the workload run of the bench, which
this run left out. Setup is +66.4 ps at SS and hold +6.9 ps at FF by the
sign-off command's extraction. Not run: the keyed top's DRC, bench and the
rest of a whole sign-off run, and our checks across the keyed levels.

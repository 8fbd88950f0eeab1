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

Our checks across the keyed levels, run on the outputs of those two
layout-check runs (``build/signoff-checks/keyed``)::

   PASS flat timing func SS: worst setup +36.0 ps (clk), worst hold +15.5 ps (clk)
   FAIL hold  port inputs       -6.0 ps  s_axis_tdata[114] -> u_ingress.skid_data[114]$_SDFFE_PP0P_/D
   FAIL flat timing func FF: 1 failures, worst setup +353.3 ps (clk), worst hold +5.6 ps (clk)
   PASS clock tree func SS: worst port register offset from the mean 24.9 ps, limit 55.55 ps
   PASS clock tree func FF: worst port register offset from the mean 24.2 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 6.8 %, limit 28 %
   PASS utilization: synthesized 46.8 % (bar 48 +/- 1.5 %), final layout 55.8 % (reported)
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS scan shift tiller_top: 8 chains of 4557 4580 4557 4562 4557 4557 4562 4557 flops
   PASS reset states tiller_top netlist: s_axis_tready, m_axis_tvalid and m_axis_tlast known

The flat miss is the hold of the ingress inputs at FF against the mean over
all levels. At FF the keyed top's own registers come 5 ps after that mean
(302.7 ps against 297.5 ps), since the lanes were balanced at SS, so an
input whose budget holds against the top's own mean (+6.9 ps at the
top's sign-off) misses by 6.0 ps flat. The keyed top's tree stage or its
hold repair of the ingress inputs has to take this up in the next keyed top
layout (``signoff/pending``). The IR split was not run, since the IR check
was left out of both runs.

clean_signoff_1
===============

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` from a clean
checkout of commit ``df7fb3c``, with ``build/`` empty: both levels from the
RTL to GDS, the sign-off command on the lane and then on the top, the
hand-off views, our checks across the levels and each of them on its bad
input. It took 101 min (lane flow 4 min, lane sign-off 19 min, top flow
8 min, top sign-off 66 min, views and checks 4 min), and make ended with
status 0.

The layouts are those of lane_route_7 and top_route_13: both final DEFs are
byte for byte the same as the ones built step by step before. The run's
figures went into ``runs/signoff.csv`` with ``--record``.

Sign-off command
----------------

The lane::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.64943 % (at most 1.5), 4.55 mV at clkbuf_macro_0 (14.04, 74.25)
   PASS  drc          3 of 3 items passed
         the deck ran on 36 of the die's 128 windows; 38065 markers lie in 9 rules
         that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20 control)
   PASS  goals        3 of 3 items passed (latency 134, die area 12422 um2)
   SIGNOFF PASS tiller_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.1656 % (at most 1.5), 8.16 mV at u_order.u_node_cache.u_tag.u_ram
         drop/VSS: 1.0217 % (at most 1.5), 7.15 mV at u_egress.u_fifo.u_regfile
   PASS  drc          3 of 3 items passed
         the deck ran on 208 of the die's 1036 windows; 164831 markers lie in 14 rules
         that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 3770 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  levels       1 of 1 items passed (build/signoff/tiller_lane/report.json says PASS)
   PASS  goals        3 of 3 items passed (occupancy 0.98203, die area 99054 um2)
   SIGNOFF OPEN tiller_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

======================== ================ ================
figure                   tiller_lane      tiller_top
======================== ================ ================
stage reached            GDS, sign-off    GDS, sign-off
setup WNS, SS            +42.4 ps         +32.5 ps
setup TNS                0                0
hold WNS, FF             +6.7 ps          +8.1 ps
global-route overflow    0 (real tracks)  0 (real tracks)
DRC markers beyond stock 0                0
router violations        0                0
cell area                5,662.5 um2      6,436.5 um2
placed cells             38,358           48,239
utilization              51.8%            71.1% of rows
IR drop, worst rail      0.65%            1.17%
power (TT, workload)     33.8 mW          193.8 mW
mutants, all / control   29/30, 20/20     25/30, 19/20
======================== ================ ================

Our checks
----------

::

   PASS flat timing func SS: worst setup +42.1 ps (clk), worst hold +21.3 ps (clk)
   PASS flat timing func FF: worst setup +406.8 ps (clk), worst hold +6.7 ps (clk)
   PASS clock tree func SS: worst port register offset from the mean 37.1 ps, limit 55.55 ps
   PASS clock tree func FF: worst port register offset from the mean 22.2 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 6.5 %, limit 28 %
   PASS utilization: synthesized 43.9 % (bar 44 +/- 1.5 %), final layout 51.8 % (reported)
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %
   PASS scan shift tiller_top: 8 chains of 4198 4214 4197 4201 4197 4197 4197 4197 flops
   PASS reset states tiller_top netlist: s_axis_tready, m_axis_tvalid and m_axis_tlast known
   PASS every layout check failed on its bad input
   PASS every simulation check failed on its bad input

Flat, the port budgets hold against the mean over all levels: setup of
the ingress inputs +25.7 ps and of ``s_axis_tready`` +131.7 ps at SS, hold
of the inputs +11.0 ps and of the outputs +32.6 ps at FF. The clock's mean
insertion over all levels is 591.4 ps at SS and 362.8 ps at FF, the top's
own registers at 586.1 and 364.6 ps.

Against top_route_12
--------------------

======================================== ============== ==============
figure                                   top_route_12   this run
======================================== ============== ==============
setup WNS at SS (sign-off)               +38.7 ps       +32.5 ps
hold WNS at FF (sign-off)                +7.5 ps        +8.1 ps
port register offset from the mean, SS   58.2 ps FAIL   37.1 ps
port register offset from the mean, FF   51.2 ps        22.2 ps
placed cells                             49,647         48,239
cell area                                6,548.4 um2    6,436.5 um2
======================================== ============== ==============

Not run: the keyed revision's levels, which come after this run.

lane_route_7
============

The lane with 0.312 um M5 straps in place of 0.12 um ones, on the same RTL,
pins and outline as lane_route_6. Nothing else in its scripts changed.

The top's drop analysis in top_route_8 drew each lane's 33.8 mW from the
middle of its M5 pins, and the 0.12 um straps from the nearest M8 crossing
to that middle took most of the 3.76% drop. The deck also limits the top's
via stacks onto these straps to seven rows of cuts, and at 0.12 um a stack
has one column. At 0.312 um it has four.

The whole sign-off run passed::

   PASS  ir           2 of 2 items passed, 1358 s
   PASS  drc          3 of 3 items passed, 1706 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tiller_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================== ============== ==============
figure                      lane_route_6   lane_route_7
=========================== ============== ==============
setup slack, func, SS       +57.1 ps       +42.4 ps
hold slack, FF              +5.4 ps        +6.7 ps
IR drop (own pins)          0.83%          0.65%
power                       33.8 mW        33.8 mW
clock skew / latency, SS    43.7 / 275.5   52.6 / 272.2 ps
cells after synthesis       33,272         33,272
=========================== ============== ==============

The flow's placement and routing followed the new straps, which moved the
worst setup path by 15 ps; it still has 42 ps in hand. The run took 29
minutes on 4 threads beside the top's flow.

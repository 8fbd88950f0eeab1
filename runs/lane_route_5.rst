lane_route_5
============

The lane with its outline frozen (``LANE_DIE_SIZE`` 156.492 x 79.380 um)
and the flow's later changes: the routed ECO in two stages, ``shift`` then
``func``, and the ECO's check for pins over their slew or capacitance
limit. The outline is the one that 44% of the synthesized area gave before,
so the placed and the final DEF came out byte for byte the same as
``lane_route_4`` (md5 ``54156c51`` for the final DEF). Both ECO stages found
nothing to mend and passed the database on unchanged.

The whole sign-off run (``make lane-signoff``, 4 threads, 28 min) passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS tiller_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ==================
figure                           value
================================ ==================
setup slack, func, SS            +57.1 ps
hold slack, func and shift, FF   +5.4 ps
clock skew / latency at SS       43.7 ps / 275.5 ps
static IR drop                   0.83% (5.8 mV)
power, workload                  33.8 mW
coverage, lines and branches     100% / 100%
mutants, all / control           96.7% / 100%
cells placed / synthesized       38,549 / 33,272
utilization, routed              52.0%
================================ ==================

This is the run of the lane that the top's check of its levels reads.

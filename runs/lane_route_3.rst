lane_route_3
============

The lane with the scan enable trunk freed from dont_touch at the clock tree
stage, and the BUFx12f trunk cells of lane_route_2 taken back. Global-route
repair found 9 slew misses and put 43 buffers on 41 nets, among them two
repeaters on the root net of the scan enable tree. The lane was placed again
and went through to GDS in 3 min 15 s. The whole sign-off run
(``build/signoff/tiller_lane.full``, with ``--record``) took 28 min:

::

   SIGNOFF PASS tiller_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack from the sign-off, in both modes:

=========== ========== ========== ========== ==========
corner      setup      hold       setup      hold
            (func)     (func)     (shift)    (shift)
=========== ========== ========== ========== ==========
SS          +37.4 ps   +18.5 ps   +6175 ps   +18.5 ps
TT          +71.7 ps   +11.2 ps   +6417 ps   +11.2 ps
FF          +83.2 ps   +5.3 ps    +6552 ps   +5.3 ps
=========== ========== ========== ========== ==========

================================ =======================
figure                           value
================================ =======================
clock latency (SS, mean)         275 ps
clock skew                       50 ps
port skew                        26 ps
clock slew, worst (TT)           36.0 ps
router violations                0
drc violations                   0 (13710 stock markers)
cell area                        5693 um2
utilization                      52.1 %
wire length                      388,084 um (M2 to M5)
power                            34.2 mW
IR drop                          0.96 %
================================ =======================

The flow's own figures on the same layout, from its extraction with both
corners loaded, are close to these: setup +6.0 ps at SS, hold +5.3 ps at FF
(``build/lane/reports/func.timing``). The flow reads setup 31 ps worse than
the sign-off here, so its margins are on the safe side.

Hold repair added 969 buffers at the tree and 363 at global routing, most
of them on scan links. Detailed routing on 8 threads took 30 s and ended
with no violation. The ECO stage found no
endpoint under its margins of 0 ps, so the final layout is the filled one.

After this run the stage scripts were renamed and made to serve the top as
well (``layout_*.tcl``). The lane was then built again from its placement,
and the final DEF came out byte for byte the same. The GDS differs only in
its time stamps, and drc and lvs were run again on it alone.

The constraints set no slew limit on the clock path, so the flow has no
slew measurement of its own, and the sign-off's clocks check stands for it.
Not checked here: the lane inside the top (flat timing), and hold with the
4 to 6 ps that the top's crosstalk can take.

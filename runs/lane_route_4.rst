lane_route_4
============

The lane with its result pins and scan outputs spread evenly over the east
edge, a pin every 0.277 um in the order of their names, for the top's
routing (top_route_1). The lane was placed again and went through to GDS in
2 min 49 s. The whole sign-off run (``build/signoff/tiller_lane.full``,
with ``--record``) took 28 min:

::

   SIGNOFF PASS tiller_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spread pins also helped the lane itself. The result flops now sit along
the whole edge, so the ports' wires are shorter. Setup at SS rose by 20 ps
and the wire length fell by 8 %.

=========== ========== ========== ========== ==========
corner      setup      hold       setup      hold
            (func)     (func)     (shift)    (shift)
=========== ========== ========== ========== ==========
SS          +57.1 ps   +16.9 ps   +6220 ps   +16.9 ps
TT          +96.2 ps   +10.6 ps   +6438 ps   +10.6 ps
FF          +104.4 ps  +5.4 ps    +6556 ps   +5.4 ps
=========== ========== ========== ========== ==========

================================ ================= =================
figure                           lane_route_3      lane_route_4
================================ ================= =================
setup slack (SS, func)           +37.4 ps          +57.1 ps
hold slack (FF)                  +5.3 ps           +5.4 ps
clock latency (SS, mean)         275 ps            276 ps
clock skew                       50 ps             44 ps
port skew                        26 ps             25 ps
clock slew, worst (TT)           36.0 ps           37.1 ps
router and drc violations        0                 0
cell area                        5693 um2          5680 um2
utilization                      52.1 %            52.0 %
wire length                      388,084 um        358,356 um
power                            34.2 mW           33.8 mW
IR drop                          0.96 %            0.83 %
================================ ================= =================

Hold repair added 897 buffers at the tree and 428 at global routing.
Global routing left no overflow against the real track count (1285 tracks
over the 25 % reserve on 1158 gcell edges), and detailed routing took 23 s
on 8 threads with no violation. Both ECO stages found no endpoint under
their margins.

After this run the scan stitch changed for the top (SCAN_LEAD_CLOCK, which
the lane does not set) and the ECO gained its stage in mode ``shift``. The
lane was built again from its placement, and the final DEF came out byte for
byte the same as the signed one. Its GDS differs in the time stamps only,
and drc and lvs passed again on it alone (``build/signoff/tiller_lane.decks``).
Later the clock tree stage took the scan enable levels to free as a setting
(1 in the lane, 0 at the top). The lane's tree stage ran again and wrote the
same database, so its input records kept the later stages from running.

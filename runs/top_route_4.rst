top_route_4
===========

The top after the three faults that top_route_3's trial sign-off showed:

- The scan stitch starts each of the top's chains at ``u_lane3``'s
  ``scan_out``, where the RTL carries ``scan_in`` through the lanes, and
  ends it on ``scan_out``. Before, the chains ended on ``u_lane0``'s
  ``scan_in``, which the RTL ties to the port, so the rtl and equiv checks
  found eight lane pins that differ.
- The top's M5 straps are set off so that one pair runs 1 um west of the
  FIFO register file's halo, beside its two clock buffers.
- The FIFO's crossing entry, which matched nothing, is gone.

The outline and pins were frozen at the same time, and the lane came out
identical (lane_route_5). The top went to GDS in 12 minutes. Detailed
routing ended with no violation. The flow read +3.3 ps of setup at SS and
+5.3 ps of hold at FF in mode func after the ECOs.

We ran the sign-off command with every check but lock, design, bench,
coverage, mutants, gatesim, drc and levels (``--only``, folder
``build/signoff/tiller_top.partial``)::

   PASS  crossings    7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 72 pins over; worst u_dispatch.g_lane[1].u_lane.job_data[8]$_DFFE_PP_/SE
              0.3663 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed

============================ ================= ==================
figure                       top_route_3       top_route_4
============================ ================= ==================
rtl, equiv                   fail (u_lane0     pass
                             scan_in)
IR drop, VDD                 1.41%             1.41%
IR drop, VSS                 1.58%             1.03%
setup slack, func, SS        +14.7 ps          +16.0 ps
hold slack, FF               +2.6 ps           +5.2 ps
SE pins over the slew limit  none reported     72 (0.366 ns)
============================ ================= ==================

The VSS drop moved from the FIFO's clock buffers to a clock leaf buffer at
the west edge (7.2 mV). The worst VDD point is the register file itself
(9.9 mV), unchanged.

The slew misses are on the scan enable nets of the ingress and dispatcher
region, in both modes at SS. In mode func ``scan_en`` is held at 0 by case
analysis, so the tree stage's repair never saw these nets. We repair them
at the tree stage with the case lifted (``TOP_SCAN_ENABLE_REPAIR``), and
the routed ECO now also counts pins over their slew or capacitance limit
and repairs them (run top_route_6).

A four-state reset simulation of this netlist showed ``m_axis_tlast``
unknown after reset. The RTL fix is in top_route_5 and later.

top_route_2
===========

The top on the views of lane_route_4, whose result pins are spread over the
lane's east edge, with the band's first clk flop ahead of the cclk flops in
each chain, and with the routed ECO in mode ``shift`` before mode ``func``.
The top was synthesized and placed again for the new views and stitch,
then went through the stage scripts to GDS (``build/top/tiller_top.gds``,
with the routed lane's GDS merged in). From the lane's views to the top's
GDS the run took 6 min 31 s.

The placed design check and the top's floorplan check passed (8 chains of
841 to 858 top flops, then through the four lanes). Global routing left no
overflow against the real track count (1980 tracks over the 25 % reserve on
1624 gcell edges). Detailed routing took 81 s on 8 threads and ended with no
violation.

The tree reached the lanes early, by the insertion delay of their views:
clk had a latency of 225 to 549 ps and a skew of 325 ps at SS, cclk 489 to
496 ps.

The flow's timing on the final layout, from its own extraction:

=========== ============ ============ ============ ============
corner      setup        hold         setup        hold
            (func)       (func)       (shift)      (shift)
=========== ============ ============ ============ ============
slow (SS)   +2.6 ps      +17.8 ps     +248.4 ps    +17.8 ps
fast (FF)   +230.4 ps    +6.1 ps      +544.8 ps    +6.1 ps
=========== ============ ============ ============ ============

The worst setup path runs from ``u_lane2`` (its view) into
``u_order.result_digest[240]``. The ECO in mode ``shift`` found two scan
links from the last cclk flop of a chain into the next clk flop under hold
(-29.4 ps at FF, -9.7 ps at SS), which mode ``func`` does not time, and
mended both. The ECO in mode ``func`` found nothing to mend.

The scan_in links of top_route_1 are gone, and the early sign-off on the
final DEF (``build/signoff/tiller_top.final_early``) passed lock,
placement, sdc, constrained and exceptions, so the crossing bounds still
match paths.

Global-route repair added 10,584 buffers on 7,605 nets, most of them on
nets into or over the lanes, which the layout tool sharpens against
crosstalk from the lanes' wires (RSZ-9972). No limit of the specification
asks for that. It cost 1.4 % of area and routed clean, so we left it.

===================================== ==========================
figure                                value
===================================== ==========================
die                                   274.8 x 360.4 um
design area, utilization              68,774 um2, 71 %
placed utilization (floorplan check)  70.4 %
router violations                     0
===================================== ==========================

The top's configuration still names the placed DEF and gives the lane no
GDS, and it is not ours to edit. So we ran the sign-off command on a copy of
it outside the repository, with ``[files]`` on the routed top and the
lane's GDS named under its ``[[macro]]``. That run is no sign-off of the
project. It was stopped after 80 min while drc and mutants still ran:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing, lvs, placement, grid, parasitics, corners, power, sdc,
         constrained, exceptions, macros, gatesim, bench, coverage
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 50 pins over; worst lane_rst_n[3]$_DFF_P_/SE 0.4707 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.4951 % (at most 1.5), 31.5 mV at u_egress.u_fifo.u_regfile (266.452, 91.152)
   FAIL  crossings    fail qualified/u_egress.u_fifo.*: matches no crossing that an earlier entry has not taken
   FAIL  rtl, equiv   fail macros: 8 of 2503 macro inputs differ: u_lane0/scan_in[0] ... [7]

Its slack, which counts the lanes by their views: setup +16.9 ps at SS and
+182.0 ps at TT in mode func, hold +6.0 ps at FF, and in mode shift setup
+257.9 ps and hold +6.0 ps.

- Electrical: the failing pins are SE pins on leaves of the scan enable
  tree, whose flops lie far apart in places at the top. The leaves are
  dont_touch, so no repair saw them. The top's clock tree stage now frees
  the whole tree (``TOP_SCAN_ENABLE_FREE_LEVEL`` 0), the lane's keeps its
  leaves.
- IR drop: every cell stays within 7.8 mV (1.1 %), and the whole drop is
  at the FIFO's register file. It is 8.4 um wide, so the memories' M5
  straps at 5.4 um met the M8 straps over it in only a few via stacks. It
  now has a grid of its own with straps at 1.08 um (top_route_3).
- Crossings, rtl and equiv: the stitch ends the top's chains on
  ``u_lane0``'s ``scan_in`` pins, which the configuration's ``[[inserted]]``
  entry (ports only) does not cover, and the FIFO entry of ``[[crossing]]``
  matches no crossing. Both are for the top's configuration, not the
  layout.

Not checked: drc and mutants of the top, and the lanes' own paths in flat
timing.

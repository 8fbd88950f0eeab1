lane_route_1
============

The first routed lane, from the placed lane of the ready RTL through the
new stages: clock tree and repair, global route and repair, detailed route,
fill and the routed ECO, then GDS and a whole sign-off run
(``build/signoff/tiller_lane.full``). From the placed database to GDS the
stages took 3 min 30 s, the sign-off run 29 min.

The tree has 280 BUFx12 cells in 6 to 7 levels over 6713 flops, with 241
leaf buffers. Its builder reported a latency of 262 to 323 ps at SS and a
largest register clock slew of 51 ps. Repair after the tree added 1217 hold
buffers, most of them on scan links (``SI`` pins), which missed hold by up
to 40 ps at FF once the tree was in. Detailed routing ended with no
violation, and the ECO stage found no end under its margins.

Sign-off failed three checks:

::

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 63.06 ps (at most 60), passed_value[128]$_DFF_P_/CLK; 19 of 6713 pins over
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 8 pins over; worst scan_enable_1_7_buffer/A 0.4506 ns (at most 0.32)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tiller_lane

Clock slew. All the flops over 60 ps hung on the two leaf nets that the
staging macros' clock pins had joined (``clknet_leaf_32_clk``, 24 flops,
and ``clknet_leaf_13_clk``, 7 flops). The north macro's pins lay 21.6 um
from that leaf's buffer, and their wire and pin load slowed the whole leaf.
Each macro now gets a BUFx12 of its own beside its clock pins, fed from
the parent net of the nearest free-running leaf buffer, so that it keeps
the flops' latency without loading a leaf.

Scan enable slew. The eight failing pins are the inputs of the eight
level-1 buffers of the scan enable tree, all on the net of its root. The
root is a BUFx4 next to the port that drives buffers spread over the whole
lane. The net is held by case analysis in mode ``func`` and the tree is
dont_touch, so no repair looked at it. The tree script now takes a
stronger cell for the levels above the leaves (``SCAN_ENABLE_TRUNK_BUFFER``,
BUFx12f in the lane), which changes placement, so the lane was placed
again.

Record. The run's figures are recorded with ``--record`` once the other
checks pass.

================================= ===================== ===============
figure                            lane_route_1          lane_route_2
================================= ===================== ===============
clock slew at TT, worst           63.06 ps              36.8 ps (flow)
scan enable slew at SS, worst     450.6 ps              see lane_route_2
setup slack (sign-off)            +32.2 ps              see lane_route_2
hold slack (sign-off)             +5.3 ps               see lane_route_2
================================= ===================== ===============

The clock slew of lane_route_2 is the flow's own reading at TT on the
extracted final layout (a single-corner session), which gave the same
63.1 ps as the sign-off on this run's layout.

Every other check passed, among them slack in both modes at SS, TT and FF,
routing (no marker), drc, lvs, equivalence and gate simulation.

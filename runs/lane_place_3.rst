lane_place_3
============

The lane RTL now has three engines (``ENGINES`` = 3). The netlist has
31841 cells, 6713 registers and 5112.3 um2 (about 9300 cells in each
engine, 3907 in the lane's own logic); its synthesis estimate missed the
clock by 19 ps on the path from ``res_valid`` to its port. The outline
follows at 44 %: 154.8 x 78.6 um.

The first try kept the 2 x 2 array of regions with one slot open, and
stopped at the floorplan::

   engine regions: g_engine\[0\], 9332 cells, 80 % of 52.9 x 35.1 um at 36.9 2.4
   engine regions: g_engine\[0\] fills 80 % of its region

An open slot leaves a quarter of the middle of the lane unused. The region
script now puts fewer than four engines in one row, each the full height
(34.3 x 73.2 um, 59 % full). With that the flow ran through repair in
2 min 9 s, together with the lane views.

================ ========
figure           value
================ ========
setup WNS        +53.0 ps
setup TNS        0
hold WNS         +19.3 ps
overflow (GP)    0.0962
placed util.     50.7 %
SLVT (placed)    7.4 %
================ ========

Timing is at SS with placement parasitics, ideal clocks, the 5 % derates,
the macros' 10 %, 35 ps of setup and 8 ps of hold uncertainty. The
floorplan check passed (8 chains of 839 or 840 flops), and the placed
netlist was proved equal to the RTL with ``scan_en`` at 0 in 26 s.

Not checked here: routing, the clock tree, hold after the tree, and the
shift mode's hold repair, which belongs to the step after the tree.

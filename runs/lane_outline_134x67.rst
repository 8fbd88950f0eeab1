lane_outline_134x67
===================

We tried the planned lane outline of about 134 x 67 um (``LANE_DIE_SIZE="134
67"``) with the first full lane netlist. The synthesized cells and macros
take 6599.7 um2, which is 77 % of that core before the scan swap. The
floorplan stopped at the engine regions::

   engine regions: g_engine\[0\], 9714 cells, 120 % of 42.5 x 29.4 um at 36.9 2.4
   engine regions: g_engine\[0\] fills 120 % of its region

An engine alone needs about 1500 um2 after the scan swap, and the 2 x 2
array between the staging macros and the result column has about 5000 um2.
We therefore derive the outline from the synthesized area at 44 %
utilization, as the floorplan plan foresees for the frozen RTL. For this
netlist that gives 175.4 x 88.8 um (lane_place_1 and lane_place_2).

Nothing after the macro placement was run for this outline.

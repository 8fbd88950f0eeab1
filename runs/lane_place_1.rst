lane_place_1
============

The first placement of the lane RTL, on the outline derived from 44 %
utilization (175.4 x 88.8 um). The flow ran from the floorplan through
global placement, repair_design, detailed placement and repair_timing in
1 min 24 s. Timing is at SS with placement parasitics, ideal clocks, the
5 % derates, 35 ps of setup and 8 ps of hold uncertainty.

================ ========
figure           value
================ ========
setup WNS        +44.2 ps
setup TNS        0
hold WNS         +18.9 ps
overflow (GP)    0.0988
================ ========

The worst setup endpoint was ``scan_out[0]``, from the last flop of chain 0
through a port buffer. The placed design check and the floorplan check
passed. The constraints then gained the 10 % derate on the staging macros,
which have one typical view, so the netlist was built again
(lane_place_2).

lane_place_4
============

The lane on the RTL that was declared ready, run with every target from a
clean build folder. Synthesis gave 33274 cells, 6713 registers and
5227.1 um2: 9832, 9702 and 9717 cells in the three engines and 4023 in the
lane's own logic, 7.3 % of them SLVT. The synthesis estimate missed the
clock by 13 ps, on ``res_valid`` to its port. At 44 % the outline is
156.5 x 79.4 um.

================ ===========
figure           value
================ ===========
setup WNS        +60.1 ps
setup TNS        0
hold WNS         +18.8 ps
overflow (GP)    0.0966
placed util.     50.6 %
SLVT (placed)    7.4 %
================ ===========

Timing is at SS with placement parasitics, ideal clocks, the 5 % derates,
the macros' 10 %, 35 ps of setup and 8 ps of hold uncertainty. The worst
setup path is now a port path, ``u_result_port.res_digest[250]`` to
``res_digest[250]`` against its 250 ps, not the round loop.

The placed design check and the floorplan check passed (8 chains of 839 or
840 flops, every flop on one), and the placed netlist was proved equal to
the RTL with ``scan_en`` at 0. Run times on this machine, each target
alone: synthesis 13 s, placement with the stage DEFs and the check 75 s,
equivalence 21 s, floorplan check 7 s, views 11 s.
``doc/images/tiller_lane_placed.png`` is drawn from this run by ``make
lane-image``.

Not checked here: routing, the clock tree, hold after the tree, and the
shift mode's hold repair, which belongs to the step after the tree.

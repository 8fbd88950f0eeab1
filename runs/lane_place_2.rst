lane_place_2
============

The lane after the staging macros got their 10 % derate in the
constraints, which also made the synthesis run again (43175 cells, 8586
registers, 6588.8 um2; 9705 cells in each engine and 4355 in the lane's own
logic). Outline 175.4 x 88.8 um, placed utilization 51.5 % (cells, taps
and macros over the core), SLVT 6.5 % of the synthesized cells and 4.3 % of
the placed ones. The flow took 1 min 19 s.

================ ========
figure           value
================ ========
setup WNS        +9.0 ps
setup TNS        0
hold WNS         +19.2 ps
overflow (GP)    0.0974
================ ========

Timing is at SS with placement parasitics, ideal clocks, the 5 % derates,
the macros' 10 %, 35 ps of setup and 8 ps of hold uncertainty.

The worst path is the 32-bit add of the own digest in an engine, built as a
ripple of full adders::

   g_engine[0].u_engine.own[128]$_DFFE_PP_/QN -> g_engine[0].u_engine.own[158]$_DFFE_PP_/D
   30 cells, 21 of them FAx1, slack +9.0 ps

It meets, so we left it as synthesis built it. Should a later RTL or the
clock tree take those 9 ps, this add is the first path to look at.

Not checked here: routing, clock tree, hold after the tree, and the shift
mode, whose hold repair belongs to the step after the tree.

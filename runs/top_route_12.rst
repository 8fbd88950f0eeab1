top_route_12
============

top_route_11 with one more M5 pair along the west edge (x = 3.2 to 3.9 um),
beside the clock tree's leaf buffers (commit ``6289a52``, lane of
lane_route_7). Our own drop analysis (see top_route_11) read 1.04% on VDD,
at the tag array, and 0.76% on VSS, at the FIFO. Routing was clean, the
routed ECO found no slew or capacitance miss, and the flow's own timing
read +47.8 ps of setup at SS and +7.6 ps of hold at FF.

The whole sign-off run, with ``--record`` (``build/signoff/tiller_top``,
2 h 6 min on 4 threads beside other runs), on the bench of commit
``6289a52``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    6 of 6 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 161 s
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  grid         7 of 7 items passed, 807 s
   PASS  equiv        6 of 6 items passed, 807 s
   PASS  electrical   13 of 13 items passed, 1256 s
   PASS  parasitics   3 of 3 items passed, 1258 s
   PASS  slack        36 of 36 items passed, 1260 s
   PASS  corners      11 of 11 items passed, 1261 s
   PASS  lvs          7 of 7 items passed, 1383 s
   PASS  rtl          6 of 6 items passed, 1644 s
   PASS  bench        16 of 16 items passed, 2510 s
   PASS  constrained  19 of 19 items passed, 2711 s
   PASS  exceptions   3 of 3 items passed, 2717 s
   PASS  clocks       16 of 16 items passed, 2717 s
   PASS  sdc          23 of 23 items passed, 2718 s
   PASS  coverage     3 of 3 items passed, 2760 s
   PASS  power        4 of 4 items passed, 2820 s
   PASS  routing      5 of 5 items passed, 3006 s
   PASS  macros       19 of 19 items passed, 3099 s
   PASS  ir           2 of 2 items passed, 3419 s
   PASS  gatesim      24 of 24 items passed, 3995 s
   OPEN  mutants      1 of 2 items passed, 7184 s
   PASS  drc          3 of 3 items passed, 7595 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tiller_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its items on the supply and the deck::

   PASS  drop/VDD: 1.1656 % (at most 1.5), 8.16 mV at u_order.u_node_cache.u_tag.u_ram (262.28, 269.472)
   PASS  drop/VSS: 1.0217 % (at most 1.5), 7.15 mV at u_egress.u_fifo.u_regfile (266.452, 91.152)
   PASS  deck: ran 258 rules (on 208 of the die's 1,036 windows); 164,064 markers in 14 rules
         that stock blocks break too

At the lanes the drop is now 0.70% on VDD and 0.71% on VSS.

=========================== ============== ==============
figure                      top_route_8    top_route_12
=========================== ============== ==============
setup slack, func, SS       +62.3 ps       +38.7 ps
hold slack, FF              +6.0 ps        +7.5 ps
IR drop, VDD / VSS          3.76% / 4.18%  1.17% / 1.02%
DRC markers beyond stock    18,028         0
power                       194.2 mW       193.8 mW
cells, synthesized / placed 32,257/49,016  32,092/49,647
mutants, all                25 of 30       25 of 30
=========================== ============== ==============

The top's netlist has 165 cells fewer than in top_route_8. Its synthesis
reads the lane's LEF and slow view, which changed with lane_route_7, and
none of its other inputs changed.

The bench of the slot meetings (commit ``9e37d74``) came after this run
started. A run of the sign-off command's function checks on it and on this
layout (``--only design,bench,coverage,mutants,gatesim``, run
``top.fn2``) passed design, bench, coverage (99.7% of lines, 98.6% of
branches) and gatesim (24 of 24), and left mutants open at 25 of 30 with
the same survivors. A clean-clone trial of ``.ci/run`` on that commit
passed in 25 min 10 s.

Our checks across the levels on this run: flat timing passes (setup
+42.1 ps at SS, hold +6.7 ps at FF), the IR split is 1.82% of 3%, SLVT
6.9%, channels 8.00 to 10.04 um, scan shift through all chains of both
levels and the reset states pass. The clock-tree check fails at SS: the
registers that take the lanes' results see clk 58.2 ps after the mean,
against 55.55 ps (69.8 ps in top_route_8). The scan-shift check first
stopped on the lane's new netlist, since its chain tracer knew only INV
cells as inverters and repair had put a CKINVDCx16 rebuffer into the
lane's chain 0. The tracer now takes CKINV cells too, and the check's bad
inputs still fail.

release_1_0
===========

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``1de0b98`` (release 1.0), with ``build/`` empty: both revisions of
both levels from the RTL to GDS, the sign-off command on all four
configurations, our checks across the levels of both pairs, each of them
on its bad input, the key search in the scan read and the hand-off views of
both revisions.

The four layouts took 16 min, side by side (23:33 to 23:49), and each
final DEF is byte for byte the one of the run before it: lane_route_7,
top_route_13, keyed_lane_route_2 and keyed_top_route_2. The two lanes'
sign-off runs ended at 00:14 and 00:16. At 00:19 we started the release
runs of the two lanes (``signoff run --release``) beside the two tops'
sign-off runs, and at 00:24 the machine ran out of memory: its kernel
stopped one of the sign-off command's processes, and the four runs and the
make ended with it. At 00:55 the steps that had not finished were run
again in the same checkout and build, by hand in the order of the
``signoff`` target: the two tops' sign-off runs with ``--record`` and six
cores each, then each revision's checks and the hand-off views.
The keyed pair's checks and its key search were started at 02:20 beside
the keyed top's DRC and mutants, since they read only its layout, netlist,
parasitics and IR results, which were complete; the IR split, which also
reads the run's report, passed when the resumed chain ran it after the
run. The keyed hand-off views were written at 02:43 (``make
keyed-handoff``, the second half of ``make handoff``). The resumed steps
ended at 02:57 with ``make handoff``, which wrote the base views and found
the keyed ones up to date. Every step ended with status 0, and both
revisions' views are in ``build/handoff`` and ``build/handoff/keyed`` of
that checkout.

Sign-off command
----------------

The four runs' verdicts::

   SIGNOFF PASS tiller_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tiller_lane_keyed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tiller_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN tiller_top_keyed (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

The keyed top's open item and its frozen check::

   PASS  frozen       3 of 3 items passed, 698 s
   OPEN  mutants      1 of 2 items passed, 5425 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 6282 s
         note: 163748 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s

========================= ============= ============= ============= =============
figure                    tiller_lane   tiller_top    lane, keyed   top, keyed
========================= ============= ============= ============= =============
stage reached             GDS, sign-off GDS, sign-off GDS, sign-off GDS, sign-off
setup WNS, SS             +42.4 ps      +32.5 ps      +36.4 ps      +45.3 ps
setup TNS                 0             0             0             0
hold WNS, FF              +6.7 ps       +8.1 ps       +5.6 ps       +6.9 ps
global-route overflow     0             0             0             0
DRC markers beyond stock  0             0             0             0
router violations         0             0             0             0
cell area                 5,662.5 um2   6,436.5 um2   6,138.4 um2   6,574.4 um2
placed cells              38,358        48,239        41,574        47,570
utilization               51.8%         71.1% of rows 55.8%         71.2% of rows
IR drop, worst rail       0.65%         1.17%         0.65%         1.17%
power (TT, workload)      33.8 mW       193.8 mW      34.6 mW       197.6 mW
coverage, lines/branches  100% / 100%   99.7% / 98.6% 100% / 100%   99.8% / 98.7%
mutants, all / control    29/30, 20/20  25/30, 19/20  29/30, 20/20  25/30, 19/20
engine occupancy                        0.982                       0.982
========================= ============= ============= ============= =============

The global-route overflow is that of the flow's runs, whose layouts these
are. The figures went into ``runs/signoff.csv`` with ``--record``. Those of
both lanes and of the base top came out the same as recorded before (runs
clean_signoff_1 and keyed_lane_route_2), and the keyed top's are new.

Our checks
----------

The keyed pair (``build/signoff-checks/keyed``)::

   PASS flat timing func SS: worst setup +36.0 ps (clk), worst hold +15.5 ps (clk)
   PASS flat timing func FF: worst setup +353.3 ps (clk), worst hold +5.6 ps (clk)
   PASS clock tree func SS: worst port register offset from the mean 25.0 ps, limit 55.55 ps
   PASS clock tree func FF: worst port register offset from the mean 24.1 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 6.8 %, limit 28 %
   PASS utilization: synthesized 46.8 % (bar 48 +/- 1.5 %), final layout 55.8 % (reported)
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %
   PASS scan shift tiller_lane: 8 chains of 913 914 913 914 913 913 914 913 flops (7307 scan flops), 1114 shift cycles, 1605 bits out, none wrong
   PASS scan shift tiller_top: 8 chains of 4557 4580 4557 4562 4557 4557 4562 4557 flops (36489 scan flops), 4780 shift cycles, 1751 bits out, none wrong
   PASS reset states tiller_top netlist: s_axis_tready, m_axis_tvalid and m_axis_tlast known in all 400 cycles of their clocks after a 16-cycle reset
   PASS key search tiller_top: no word of the key or derived from it after rst_n and the walk; 36489 flops read through 8 chains, ...
   ok: key search fails on the netlist whose walk is skipped: FAIL key search tiller_top: 459 finds after rst_n and the walk, ...

Flat port budgets of the keyed pair: inputs +39.2 ps setup at SS and
+16.4 ps hold at FF, outputs +74.1 ps and +50.7 ps. The key search's good
run took 545 s.

The base pair (``build/signoff-checks``), the same figures as in
clean_signoff_1::

   PASS flat timing func SS: worst setup +42.1 ps (clk), worst hold +21.3 ps (clk)
   PASS flat timing func FF: worst setup +406.8 ps (clk), worst hold +6.7 ps (clk)
   PASS clock tree shift FF: worst port register offset from the mean 22.2 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 6.5 %, limit 28 %
   PASS utilization: synthesized 43.9 % (bar 44 +/- 1.5 %), final layout 51.8 % (reported)
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %
   PASS scan shift tiller_top: 8 chains of 4198 4214 4197 4201 4197 4197 4197 4197 flops (33598 scan flops), 4414 shift cycles, 1714 bits out, none wrong
   PASS reset states tiller_top netlist: s_axis_tready, m_axis_tvalid and m_axis_tlast known in all 400 cycles of their clocks after a 16-cycle reset
   PASS every layout check failed on its bad input
   PASS every simulation check failed on its bad input

Flat port budgets of the base pair: inputs +25.7 ps setup at SS and
+11.0 ps hold at FF, outputs +131.7 ps and +32.6 ps.

Release bars
------------

``signoff run --release`` was started on the two lanes at 00:19 and stopped
by the memory fault at 00:24. After the resumed steps it ran again on both
lanes, in the same checkout, from 03:01 to 03:37, and passed; its
``record`` check compared the figures with ``runs/signoff.csv`` as written
by this run::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tiller_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tiller_lane_keyed: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the tops it ran later, from 06:19 to 07:57 on the next day, in the same
checkout and build on commit ``1de0b98``, both tops side by side with seven
cores each (folders ``build/signoff/tiller_top.release`` and
``build/signoff/tiller_top_keyed.release``). Each fails on its listed
mutant row alone, as a release run must while the row stands, and passes
every other check, its ``record`` check included::

   FAIL  mutants      1 of 2 items passed, 5363 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 5894 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL tiller_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

   FAIL  mutants      1 of 2 items passed, 4750 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 5705 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL tiller_top_keyed (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The survivors are those of the sign-off runs: 9, 23, 27, 29 and 31 in the
base, 4, 10, 24, 28 and 30 in the keyed top.

Hold of the inputs in the routed ECO
------------------------------------

The routed ECO of both tops (``flow/scripts/layout_eco.tcl``) reads its
constraints before extraction. At FF that put the top's port-budget
reference on a memory's clock pin, 19 ps after the mean of its registers
(measured on the keyed top, run keyed_top_route_2), so the ECO of both
released tops judged the inputs' hold from that late reference. The
sign-off timing and our flat timing check read the routed layouts
independently and passed, with the input hold figures above. The stages of
release 1.1 read the constraints again after extraction. The released
stages keep their order, so that these layouts rebuild unchanged.

keyed_lane_route_2
==================

The keyed lane with one start-key bus (``eco/keyed/rtl.patch`` of commit
``ab060cd``), built by ``make keyed-lane-final`` in the base lane's frozen
floorplan. The key slots now select the start key once, next to the slots,
and the engines read it only in their start cycle, so that the 512 slot
nets and 768 selects of keyed_lane_route_1 are off the engine regions.

It routed clean in 7 min from synthesis to GDS.

============================== ============== ============== ==============
figure                         lane_route_7   keyed 1        keyed 2
============================== ============== ============== ==============
synthesized cells              33,272         35,786         34,958
synthesized utilization        43.9%          47.8%          46.8%
crowded gcell edges at global  1,342, all     not routed     6,577, all
route (after repair)           with free                     with free
                               tracks                        tracks
setup at SS, flow, func        +42.4 ps       not reached    +27.2 ps
hold at FF, flow, func         +6.7 ps        not reached    +5.6 ps
router violations              0              not reached    0
============================== ============== ============== ==============

The lane_route_7 column gives its sign-off figures for setup and hold.

The floorplan check passed every item but one: every pin is as at RTL
freeze, the outline as frozen, the macros, regions, chains and layers as in
the base. It fails on utilization at synthesis, 46.8% against the keyed
target of 48% with our check's 1 point of tolerance. The start-key bus
needs 256 selects where the first version had 768, and no epoch register
in the engines, so the lane came out smaller than the plan's 47 to 48%. The
outline is frozen and no cell is added to reach a size, so this stays a
listed miss (``signoff/pending``). Placed, the lane fills 53.6% of its rows
(50.4% in the base). The lane's views
give a mean clock arrival of 287.9 ps at its 7,307 registers at SS
(280.3 ps at the base lane's 6,713).

A sign-off run of the layout checks alone (``--only`` without the bench,
coverage, mutants, gate simulation, power and IR, run
``build/signoff/lane_keyed.layout``, 25 min on 4 threads) passed 21
checks, among them frozen (pins, pin order and outline as in lane_route_7),
equivalence, LVS, DRC (0 markers beyond stock on 36 of 128 windows),
routing and slack::

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   ERROR goals        2 of 3 items passed
         error bench_max_node_latency_cycles: this run measured no figure bench_max_node_latency_cycles
   figures: synth_cells=34958 cell_area_um2=6138.4 setup_slack_ns=0.036422 hold_slack_ns=0.005611

Its goal on node latency needs the bench, which this run left out, so the
run ends SIGNOFF FAIL on that item alone. Setup is +36.4 ps at SS and hold
+5.6 ps at FF by the sign-off command's extraction.

Whole sign-off run
------------------

With the keyed bench (``eco/keyed/tb.patch`` of commit ``54ee5a8``), the
whole sign-off run of the keyed lane (``build/signoff/tiller_lane_keyed``,
22 min on 8 threads) passed 29 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the keyed lane yet::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20 control)
   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed (drop/VDD 0.64914 %, drop/VSS 0.58214 %)
   PASS  drc          3 of 3 items passed (38811 markers in 8 stock rules, not judged)
   PASS  goals        3 of 3 items passed (latency 134, die area 12422 um2)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tiller_lane_keyed: run once with --record, and commit it
   SIGNOFF FAIL tiller_lane_keyed (not signed off): 29 passed; failed: record

Figures: 34,958 synthesized cells, 6,138.4 um2 of cells, setup +36.4 ps
at SS, hold +5.6 ps at FF, power 34.6 mW on the keyed leaf run (33.8 mW
in the base). The run was then repeated with ``--record`` (22 min), which
wrote the keyed lane's rows into ``runs/signoff.csv``::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tiller_lane_keyed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The keyed bench was then brought to the amended interface note (a key load
may come while a node of its slot runs). On that bench patch the keyed
lane's design and bench checks passed again (14 of 14 items,
``build/signoff/lane_keyed.fn2``); the whole run was not repeated.

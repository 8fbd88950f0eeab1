release_1_1
===========

Release 1.1 changes the keyed revision's top only: the RTL fix for stalls
on the stream (``eco/keyed_1_1/rtl.patch``, review rows CR-2 to CR-2g), its
tests (``eco/keyed_1_1/tb.patch``) and a new layout of the keyed top in the
frozen floorplan. The base revision and release 1.0's keyed lane and top
stay as released.

Its steps ran in two clean clones of the repository, each with an empty
HOME and ``build/`` empty:

- Folder ``rel11``, in steps rather than as one ``make signoff``:

  - Commit ``f26415b``: ``make layouts-base layouts-keyed`` (18 min, all
    four release 1.0 layouts), ``make handoff`` (3 min) and ``make
    manifest-check`` against ``runs/release_1_0.sha256``: ``PASS manifest:
    all 40 files as in runs/release_1_0.sha256``. Every final DEF, GDS,
    netlist, LEF, Liberty, SPEF and constraint file of both revisions of
    release 1.0 rebuilt byte for byte (the GDS with its stream dates set
    to zero).
  - Commit ``ffb391a`` (pulled into the same clone): ``make
    keyed11-top-final`` (8 min 42 s), the keyed lane's sign-off run, the
    1.1 keyed top's sign-off run with ``--record``, ``make
    keyed11-handoff``, and our checks across the 1.1 pair with the scan
    and reset simulations and the key search
    (``build/signoff-checks/keyed11``).
  - Commit ``847999f`` (pulled into the same clone): the release run of
    the 1.1 keyed top (section Release run). The keyed source copies in
    its ``build/``, made at ``ffb391a``, differed from those that
    ``847999f`` makes only in ``tb/top/tiller_fabric_rules.sv``, which no
    keyed design lists; that file was copied over from ``rel12``, so that
    both clones' copies were equal file for file. The layout and views
    that the run read are those of ``runs/release_1_1.sha256``, written
    from this clone, which ``rel12`` rebuilt byte for byte.

- Folder ``rel12``, commit ``847999f``: ``make signoff
  SIGNOFF_FLAGS=--record`` as one command (section One make signoff).

ECO first
---------

The routed ECO of the 1.1 RTL into the 1.0 keyed top came first (run
keyed_top_eco_1, ``make keyed11-eco-final``). Frozen placement, pins and
outline and equivalence passed, but setup did not:

================================ ==============================
figure                           routed ECO of the 1.1 patch
================================ ==============================
changed compare points           2,835 differ, 0 undecided
cells_added                      10,675
cells_removed                    5,525
cells_resized                    15
cells_moved                      33
nets_rerouted                    25,787
setup, func, SS (sign-off)       -121.8 ps, 1,236 endpoints
hold, func, FF (sign-off)        -5.8 ps, 3 endpoints
global-route overflow            none
router violations                0
================================ ==============================

The synthesis of the changed modules rebuilt far more than the change, so
the ECO copied 6,538 cells, and the repair on the fixed layout could not
close the ingress data registers' paths through the new refusal logic.
The fallback is the new layout below.

New layout
----------

``make keyed11-top-final``: the keyed revision's rules on the 1.1 netlist,
with release 1.0's keyed lane, so the floorplan scripts apply the frozen
outline, pin records, macro places, regions and grid. Its routed ECO reads
the constraints again after each extraction (``layout_eco_extracted.tcl``).

============================= ================= =================
figure                        1.0 keyed top     1.1 keyed top
============================= ================= =================
synthesized cells             33,438            35,642
registers                     7,261             7,610
flow setup at SS, func        +21.8 ps          +2.5 ps
flow hold at FF, func         +7.0 ps           +8.1 ps
sign-off setup WNS, SS        +45.3 ps          +8.3 ps
sign-off setup TNS            0                 0
sign-off hold WNS, FF         +6.9 ps           +8.0 ps
============================= ================= =================

The worst setup path at SS runs from ``s_axis_tvalid`` through the skid
buffer's enable to ``u_ingress.skid_data[118]``, with three hold buffers
on the input and three on the data pin, the price of holding the inputs
against the flat clock mean.

Our checks across the 1.1 pair
------------------------------

Release 1.0's keyed lane with the 1.1 keyed top, in
``build/signoff-checks/keyed11``::

   PASS flat timing func SS: worst setup +36.0 ps (clk), worst hold +15.5 ps (clk)
   PASS flat timing func FF: worst setup +353.3 ps (clk), worst hold +5.6 ps (clk)
   PASS clock tree func SS: worst port register offset from the mean 34.8 ps, limit 55.55 ps
   PASS clock tree func FF: worst port register offset from the mean 24.9 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 8.6 %, limit 28 %
   FAIL utilization: synthesized 46.8 % (bar 48 +/- 1 %), final layout 55.8 % (reported)
   listed miss keyed-lane-utilization
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS scan shift tiller_top: 8 chains of 4601 4623 4601 4605 4601 4601 4605 4601 flops (36838 scan flops), 4823 shift cycles, 1746 bits out, none wrong
   PASS reset states tiller_top netlist: s_axis_tready, m_axis_tvalid and m_axis_tlast known in all 400 cycles of their clocks after a 16-cycle reset
   PASS key search tiller_top: no word of the key or derived from it after rst_n and the walk; 36838 flops read through 8 chains, each equal to the flop read directly, 10419 unknown in 63 registers; ...

Flat port budgets of the 1.1 pair: inputs +8.7 ps setup at SS and
+17.9 ps hold at FF, outputs +13.6 ps and +43.2 ps.

Sign-off command
----------------

The keyed lane's run in the clone passed, as in release_1_0::

   SIGNOFF PASS tiller_lane_keyed: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.1 keyed top's run (``signoff run signoff/tiller_top_keyed_1_1.toml
-j 6 --record``, 14:13 to 16:05) signed it off::

   PASS  frozen       3 of 3 items passed, 704 s
   PASS  equiv        6 of 6 items passed, 596 s
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed, 2165 s
   PASS  gatesim      24 of 24 items passed, 3537 s
   PASS  ir           2 of 2 items passed, 3612 s
   PASS  mutants      2 of 2 items passed, 6325 s
   PASS  drc          3 of 3 items passed, 6705 s
         note: 173527 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tiller_top_keyed_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures went into ``runs/signoff.csv`` with ``--record``: 35,632
synthesized cells, cell area 7,190.1 um2, power 198.1 mW, setup +8.3 ps at
SS and hold +8.0 ps at FF. The mutants of the 1.1 RTL passed the bars: 27
of 30 caught (90%, one of them by a hang), with 3 proved equivalent and 2
set aside, and 18 of 20 control mutants. The draw is new, since the RTL
changed. Its survivors are 11 (the second queued command's hold term), 24
(bit 19 of the tag word, read only by an assertion) and 28 (a staging
write clock inverted), the kinds of release 1.0's survivors 10, 24 and 28;
control survivors 93 and 95.

A first release run (``--release``, started at 14:40 in another folder of
the same clone) was ended by the landing before it ended. Our IR split
check of the 1.1 pair passed on the finished report of the record run::

   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %

Release run
-----------

``signoff run signoff/tiller_top_keyed_1_1.toml -j 7 --release --out
build/signoff/tiller_top_keyed_1_1.release`` in ``rel11`` on commit
``847999f`` (18:35 to 20:02, 5,198 s, beside the 1.1 keyed top's run of
``make signoff`` in ``rel12``), exit 0::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  frozen       3 of 3 items passed, 421 s
   PASS  slack        36 of 36 items passed, 964 s
   PASS  lvs          7 of 7 items passed, 1628 s
   PASS  gatesim      24 of 24 items passed, 1864 s
   PASS  ir           2 of 2 items passed, 2009 s
   PASS  mutants      2 of 2 items passed, 4662 s
   PASS  drc          3 of 3 items passed, 5180 s
         note: 173527 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tiller_top_keyed_1_1: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal the record of the run above: setup +8.258 ps at SS,
hold +8.013 ps at FF, cell area 7,190.1 um2, 35,632 cells, power
198.11 mW. Mutants 27 of 30 caught (4 proved equivalent, 1 set aside,
survivors 11, 24 and 28) and 18 of 20 control (survivors 93 and 95).

One make signoff
----------------

``make signoff SIGNOFF_FLAGS=--record`` as one command, in a clean clone
of commit ``847999f`` with ``build/`` empty and an empty HOME (folder
``rel12``): 16:28 to 20:40, 15,083 s, exit 0. Layouts 16:29 to 16:52 (all
five), the lanes' sign-off runs to 17:18, both release 1.0 tops' runs side
by side to 18:36, their checks to 18:51, the 1.1 keyed top's run 18:51 to
20:18, its checks and the key search to 20:35, then the hand-off views and
the manifest. Peak memory 44 GB of 47 (``free``, sampled every 30 s, at
17:24 with both tops' runs going), where the review of commit
``24b8a7c`` saw 36 GB on another machine.

::

   SIGNOFF PASS tiller_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tiller_lane_keyed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tiller_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN tiller_top_keyed (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tiller_top_keyed_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS manifest: all 59 files as in runs/release_1_1.sha256

``--record`` rewrote ``runs/signoff.csv`` byte for byte as committed, so
every figure of the five runs equals that of the runs recorded before
(release_1_0 for the four 1.0 levels, the record run above for the 1.1
top). Each line of our checks that release_1_0 and the section above
record came out again word for word, but for the utilization lines, whose
bar has been 48 +/- 1 (44 +/- 1 in the base) since release_1_0, with the
same figures; the make log holds the shift-mode and FF lines that those
records left out, all passing.

=============================== ============== ================= ============== ================= ==================
figure                          tiller_lane    tiller_lane keyed tiller_top     tiller_top keyed  tiller_top keyed
                                                                                1.0               1.1
=============================== ============== ================= ============== ================= ==================
sign-off setup WNS at SS        +42.4 ps       +36.4 ps          +32.5 ps       +45.3 ps          +8.3 ps
setup TNS                       0              0                 0              0                 0
sign-off hold WNS at FF         +6.7 ps        +5.6 ps           +8.1 ps        +6.9 ps           +8.0 ps
synthesized cells (sign-off)    33,272         34,958            32,092         33,428            35,632
cell area                       5,662.5 um2    6,138.4 um2       6,436.5 um2    6,574.4 um2       7,190.1 um2
power (TT, workload)            33.8 mW        34.6 mW           193.8 mW       197.6 mW          198.1 mW
DRC beyond stock rules          0              0                 0              0                 0
mutants, all                    29/30          29/30             25/30          25/30             27/30
mutants, control                20/20          20/20             19/20          19/20             17/20
=============================== ============== ================= ============== ================= ==================

Global-route overflow and router violations are those of the layouts'
own runs (none), which rebuilt byte for byte.

Mutants that differ from earlier runs of the same design:

- Release 1.0 keyed top: 25 of 30 as in every run here, but with 21 and
  30 set aside by the command's rule and 30 redrawn as 32, which
  survived; survivors 4, 10, 24, 28 and 32 (earlier runs here: 4, 10,
  24, 28 and 30). The pending row now says so.
- 1.1 keyed top, control: 17 of 20 (survivors 93, 95 and 96), where the
  record and release runs had 18 of 20: control mutant 96
  (``entry_kind``'s admission condition in ``tiller_inflight.sv``, of an
  entry that the block never admits into, review row CR-1) was proved
  equivalent within the CPU limit in the release run and not here, and
  survived. The bar of 70% holds either way.

Our checks in ``make signoff`` (the base and 1.0 keyed pairs, with
release_1_0's figures)::

   PASS flat timing func SS: worst setup +42.1 ps (clk), worst hold +21.3 ps (clk)
   PASS flat timing func FF: worst setup +406.8 ps (clk), worst hold +6.7 ps (clk)
   PASS clock tree func SS: worst port register offset from the mean 37.1 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 6.5 %, limit 28 %
   PASS utilization: synthesized 43.9 % (bar 44 +/- 1 %), final layout 51.8 % (reported)
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %
   PASS scan shift tiller_top: 8 chains of 4198 4214 4197 4201 4197 4197 4197 4197 flops (33598 scan flops), 4414 shift cycles, 1714 bits out, none wrong
   PASS every layout check failed on its bad input
   PASS every simulation check failed on its bad input
   (keyed 1.0 pair)
   PASS flat timing func SS: worst setup +36.0 ps (clk), worst hold +15.5 ps (clk)
   PASS flat timing func FF: worst setup +353.3 ps (clk), worst hold +5.6 ps (clk)
   FAIL utilization: synthesized 46.8 % (bar 48 +/- 1 %), final layout 55.8 % (reported)
   listed miss keyed-lane-utilization
   PASS scan shift tiller_top: 8 chains of 4557 4580 4557 4562 4557 4557 4562 4557 flops (36489 scan flops), 4780 shift cycles, 1751 bits out, none wrong
   PASS key search tiller_top: no word of the key or derived from it after rst_n and the walk; 36489 flops read through 8 chains, ...
   ok: key search fails on the netlist whose walk is skipped
   (1.1 pair: every line as in the section Our checks across the 1.1 pair)

Manifest
--------

``runs/release_1_1.sha256`` (59 files) was written from this clone: the
40 files of release 1.0, equal to ``runs/release_1_0.sha256``, the 1.1
keyed top's final DEF and the nine views of each level of the 1.1 pair in
``build/handoff/keyed11`` (``make keyed11-handoff``).

Not run
-------

- The routed ECO's stages (``make keyed11-eco-final``), outside ``make
  signoff``; their record is run keyed_top_eco_1.
- Release runs (``--release``) of the base lane and top and of release
  1.0's keyed lane and top on this release: their layouts and views are
  byte for byte those of release_1_0, where those release runs ran.
- CI on the landed commit: see the README's Release 1.1 section.

release_1_1
===========

Release 1.1 changes the keyed revision's top only: the RTL fix for stalls
on the stream (``eco/keyed_1_1/rtl.patch``, review rows CR-2 to CR-2g), its
tests (``eco/keyed_1_1/tb.patch``) and a new layout of the keyed top in the
frozen floorplan. The base revision and release 1.0's keyed lane and top
stay as released.

We ran it in a clean clone of the repository with an empty HOME and
``build/`` empty (folder ``rel11``), in steps rather than as one ``make
signoff``, because the whole chain, with three tops' sign-off runs one
after another in the keyed revision, would not have ended within the
session:

- Commit ``f26415b``: ``make layouts-base layouts-keyed`` (18 min, all four
  release 1.0 layouts), ``make handoff`` (3 min) and ``make manifest-check``
  against ``runs/release_1_0.sha256``: ``PASS manifest: all 40 files as in
  runs/release_1_0.sha256``. Every final DEF, GDS, netlist, LEF, Liberty,
  SPEF and constraint file of both revisions of release 1.0 rebuilt byte
  for byte (the GDS with its stream dates set to zero).
- Commit ``ffb391a`` (pulled into the same clone): ``make
  keyed11-top-final`` (8 min 42 s), the keyed lane's sign-off run, the 1.1
  keyed top's sign-off run with ``--record`` and then with ``--release``,
  ``make keyed11-handoff``, and our checks across the 1.1 pair with the
  scan and reset simulations and the key search
  (``build/signoff-checks/keyed11``).

Not run here: the sign-off runs of the base lane and top and of release
1.0's keyed top, whose layouts are byte for byte those of run release_1_0,
where they ran; our checks across the base pair and the 1.0 keyed pair;
and ``make signoff`` as one command.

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

The release run (``--release``, started at 14:40 in another folder of the
same clone) had not ended at the landing, which ended it, so the release
bars of release 1.1 were not judged. Our IR split check of the 1.1 pair
then passed on the finished report::

   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %

Manifest
--------

``runs/release_1_1.sha256`` (59 files) was written from this clone: the
40 files of release 1.0, equal to ``runs/release_1_0.sha256``, the 1.1
keyed top's final DEF and the nine views of each level of the 1.1 pair in
``build/handoff/keyed11`` (``make keyed11-handoff``).

Not run
-------

- ``make signoff`` as one command, and the sign-off runs of the base lane
  and top and of release 1.0's keyed top in this clone.
- The release run of the 1.1 keyed top (``signoff run --release``), ended
  by the landing before its end.
- The commits after ``ffb391a`` change the base bench's monitor (an
  instance in place of a bind), make signoff's chain and the manifest
  rules; none changes a layout or the keyed benches. CI passed on a clean
  clone of commit ``0b8ad66`` in 35 min 14 s, on a machine busy with both
  sign-off runs above.

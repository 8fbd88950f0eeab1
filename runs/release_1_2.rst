release_1_2
===========

Release 1.2 mends four faults of the top's RTL that directed tests found
in release 1.1 (review rows CR-3 to CR-6), adds a test of each case to the
top benches, and lays out both tops again in the frozen floorplan. Three
faults were in both revisions, the fourth in the keyed revision only. The
lanes are unchanged: their final DEFs are those of ``runs/release_1_1.sha256``
byte for byte, and their sign-off runs here gave release 1.1's figures
again (``runs/signoff.csv`` unchanged by their ``--record``).

Faults and mends
----------------

- A pin fill wrote its children into the pinned pair when they passed
  through the lane, about 130 cycles before its check. A fill that got FAIL
  on a child that DRAM got wrong had still replaced the pair, and a later
  update and flush built on it. The fill now issues the node alone. After
  a match a second step passes held and then staged entry 0 into the pair,
  sets it valid and gives the PASS verdict and the release, from the two
  egress words that the check reserved. A mismatch closes with FAIL and
  writes nothing (``tiller_order_issue.sv``, ``tiller_order_result.sv``).
- An update's write range let go of the level it had just written as soon
  as the write was handled, before its next step read the pinned sibling
  there. A later update could then write that level first, and the earlier
  update's sibling read took the later change. Below level 8 the written
  level now stays in the range until the next step has issued, as the
  specification's In-flight table section asks (``tiller_inflight.sv``,
  one 4-bit equality an entry beside the existing compare).
- Each side of the egress FIFO decided from its own synchronized copy of
  the other reset that both resets were active. With ``rst_n`` and
  ``crst_n`` one right after the other, one side cleared its pointers and
  the other did not, so stale words came out or complete messages were
  lost. The read side alone now decides, once it has seen both resets low
  for 9 cycles of ``cclk`` in a row, and holds a clear request until the
  write side answers. Neither side reads the other's pointer during the
  clear (``tiller_fifo_read.sv``, ``tiller_fifo_write.sv``).
- Keyed: the ingress loaded its depth register from every root
  configuration's header, and a refusal of that configuration by the
  command block did not restore it, so the refused depth cut every later
  leaf index. A refused configuration now puts back the depth that the
  ingress held before its header (``eco/keyed_1_1/rtl.patch``).

Both keyed patches were refreshed on the mended base by a three-way merge
of each changed file; ``make keyed-source keyed11-source`` applies them.

Tests before and after
----------------------

The tests are ``failed_fill``, ``sibling_order`` and ``reset_adjacent`` in
both benches and ``refused_depth`` in the keyed bench, chained into
existing runs, so each design file keeps twelve. We ran them on the
release 1.1 RTL in a worktree of commit ``847999f`` with the benches and
design files of commit ``fbcbc33`` (``signoff run ... --only
lock,design,bench``, run ``release_1_2.before``), and on the release 1.2
RTL in the sign-off runs below:

=================================== ====================================================== ==========
run (base / keyed)                  release 1.1 RTL                                        1.2 RTL
=================================== ====================================================== ==========
reset_core,reset_adjacent           BENCH FAIL, base: flush-done word e8e76b89310a6970 has  BENCH PASS
                                    bits set outside its kind; keyed: release slot 1 for a
                                    slot that holds no job
reset_cache,reset_adjacent          BENCH FAIL, base: release word a3ac110f39bda7b3 has     BENCH PASS
(cclk 0.993 ns)                     bits set outside its fields; keyed: refusal word
                                    11672fccba116cea has bits set outside its fields
pinfill,failed_fill                 BENCH FAIL: flush 568 expected write-back level 0      BENCH PASS
                                    node 1 digest 5d9fbf79..., received 688cbd... (base)
flush_root,sibling_order            BENCH FAIL: pin fill pair 16 expected PASS, received   BENCH PASS
                                    FAIL (base job 262, keyed job 292)
config_pair,refused_depth (keyed)   BENCH FAIL: verify leaf 2222 expected PASS index 2222, BENCH PASS
                                    received FAIL index 174
=================================== ====================================================== ==========

The other runs passed on both RTLs. On the release 1.1 RTL the base bench
passed 12 of 16 items and the keyed bench 11 of 16.

Two first versions of the keyed tests were wrong on the mended RTL and were
mended in the bench (commit ``fbcbc33``). ``reset_adjacent`` waited a fixed
1,500 cycles for eight pin fills, which the two-step fill now takes 1,524
cycles to finish, so ``rst_n`` dropped a release not yet written, as the
interface note allows; it now measures the fill chain first and waits
twice that. ``refused_depth`` updated a leaf through a pinned pair that its
own earlier configuration had left invalid, for which FAIL is right; it
now refills that path first.

Layouts
-------

Both tops were laid out anew by ``make top-final`` and ``make
layouts-keyed11``, in the frozen floorplan, against the unchanged lanes
(about 10 min each, side by side). The layout's own timing of the final
databases (``build/top/reports``, ``build/keyed11/top_new/reports``):

=============================== ================ ================
figure                          base top         keyed top
=============================== ================ ================
func setup at SS, layout        +32.0 ps         +15.0 ps
func hold at FF, layout         +6.1 ps          +6.0 ps
shift hold at FF, clk to cclk   +33.9 ps         +35.5 ps
shift hold at FF, cclk to clk   +45.2 ps         +40.6 ps
=============================== ================ ================

The shift links bound the skew between the clock pins that a tester may
leave (Integration notes, section Test).

Sign-off
--------

The lanes' sign-off runs (``make lane-signoff keyed-lane-signoff`` with
``--record``, 3 threads each) and the tops' (``make top-signoff
keyed11-top-signoff`` with ``--record``, 7 threads each, side by side):

::

   SIGNOFF PASS tiller_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tiller_lane_keyed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tiller_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record
           fail pending/all: nothing fails under the pending row tiller_top:mutants:all: remove the row
   SIGNOFF PASS tiller_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tiller_top_keyed_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top's first run (05:48 to 06:40) caught 26 of 30 mutants and 20 of
20 control, so the pending row that had stood since release 1.0 failed the
run. Mutant 29, the age bit of slots 5 and 26, was proved equivalent within
its CPU limit here; survivors 9, 23, 27 and 31 are those of release 1.0.
With the row removed (commit ``a0bb08b``), the second run gave SIGNOFF
PASS with every figure of the first but the bench's time. The keyed top's
survivors are 11, 24 and 28 (of the kinds of base 9, 23 and 27) and, in
the control draw, 93 and 95; none was probed.

=============================== ================ ================
figure (sign-off)               base top         keyed top
=============================== ================ ================
setup at SS, func               +42.0 ps         +39.0 ps
hold at FF, func                +6.0 ps          +6.0 ps
cells in the synthesis report   32,587           35,142
placed cells                    48,133           50,889
cell area                       6,418.2 um2      7,043.1 um2
power, workload at TT           193.8 mW         198.0 mW
static IR drop, VDD / VSS       1.17% / 1.02%    1.17% / 1.02%
coverage, lines / branches      99.6% / 98.4%    99.7% / 98.5%
mutants, all / control          26/30, 20/20     27/30, 18/20
rtl_simulation_s                8.4 s            14.9 s
frozen pins, order, outline     not applicable   0 changes each
=============================== ================ ================

Our checks across the levels (``make signoff-layout-checks
signoff-simulation-checks`` for each pair, the key search and the bad
inputs):

::

   PASS flat timing func SS: worst setup +38.5 ps (clk), worst hold +21.3 ps (clk)
   PASS flat timing func FF: worst setup +407.3 ps (clk), worst hold +6.7 ps (clk)
   PASS clock tree func SS: worst port register offset from the mean 37.8 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 6.8 %, limit 28 %
   PASS utilization: synthesized 43.9 % (bar 44 +/- 1 %), final layout 51.8 % (reported)
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %
   PASS scan shift tiller_top: 8 chains of 4199 4217 4198 4202 4198 4199 4198 4198 flops (33609 scan flops), 4417 shift cycles, 1727 bits out, none wrong
   PASS reset states tiller_top netlist: s_axis_tready, m_axis_tvalid and m_axis_tlast known in all 400 cycles of their clocks after a 16-cycle reset
   PASS every layout check failed on its bad input
   PASS every simulation check failed on its bad input

   keyed pair:
   PASS flat timing func SS: worst setup +36.0 ps (clk), worst hold +15.5 ps (clk)
   PASS flat timing func FF: worst setup +353.3 ps (clk), worst hold +5.6 ps (clk)
   PASS clock tree func SS: worst port register offset from the mean 31.5 ps, limit 55.55 ps
   PASS SLVT share: 0 failures, whole design 7.0 %, limit 28 %
   FAIL utilization: synthesized 46.8 % (bar 48 +/- 1 %), final layout 55.8 % (reported)
   PASS channels: 8.00 to 10.04 um, limit 12 um
   PASS IR split: 0 failures, worst rail 1.815 % of the supply, limit 3 %
   PASS scan shift tiller_top: 8 chains of 4603 4625 4603 4608 4604 4603 4607 4603 flops (36856 scan flops), 4825 shift cycles, 1744 bits out, none wrong
   PASS key search tiller_top: no word of the key or derived from it after rst_n and the walk; 36856 flops read through 8 chains, ...
   ok: key search fails on the netlist whose walk is skipped

The keyed utilization line is the listed miss (``signoff/pending``). The
flat port budgets: base inputs +67.9 ps setup at SS and +8.0 ps hold at
FF, keyed +43.9 ps and +13.0 ps. Last, ``make handoff`` and ``make
manifest-check`` gave ``PASS manifest: all 40 files as in
runs/release_1_2.sha256``, and the lanes' 20 files there are those of
``runs/release_1_1.sha256``.

Release runs of both tops (``signoff run ... -j 5 --release``, commit
``c65ca55``, same build, side by side, 07:37 to 08:38), with the same
mutant scores and every recorded figure compared (21 of 21 each):

::

   SIGNOFF PASS tiller_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tiller_top_keyed_1_1: 31 passed; not applicable: antenna, rebuilt, faults

CI: a clean clone of commit ``dc349d8`` with an empty HOME ran ``.ci/run``
in 18 min 1 s, exit 0, beside those release runs.

Not run for release 1.2: ``make signoff`` as one command from a clean
checkout, and the lanes' release runs (their layouts are release 1.0's).

Open and unchecked
------------------

- ``sibling_order``'s exact case from the fault's description passes on
  the release 1.1 RTL in our bench, under every slot placement and spacing
  tried; only one of its four random rounds catches the fault, so the test
  has a thin margin.
- The kept level 8 of an update (fault 2) was never seen failing on the
  release 1.1 RTL; its hold is argued from the RTL, not shown.
- The FIFO's 9-cycle threshold rests on the synchronizer delays at the
  specified clocks. Metastability is not simulated.
- The mended pin fill holds its slot and its pair about 25 to 30 cycles
  longer, so fills of two sibling pairs (2 and 3, say) now run one after
  the other: eight fills of pairs 1 to 8 take about 180 cycles longer than
  in release 1.1. The interface note sets no time for them.
- The refusal time's upper bound (8 cycles of result and release words
  ahead of it) is read from the RTL; no run made a refusal wait at the
  egress.

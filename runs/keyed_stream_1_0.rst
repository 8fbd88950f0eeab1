keyed_stream_1_0
================

The stream tests of keyed release 1.1, each run alone on the keyed release
1.0 RTL, where each must stop the ingress for good, and on the 1.1 RTL,
where each must pass. Each sends one of the streams of review rows CR-2 to
CR-2g (Tiller-ITE design review, section Found during closure) and checks
the outcomes that the interface note gives for release 1.1 (Tiller-ITE
interface, sections Fabric rules, Keyed revision, Keyed fabric rules and
Stream breaches). The tests and the reference model's new rules stand in
``eco/keyed_1_1/tb.patch`` (sha256 ``f687f209f4b3``), and the 1.1 keyed
top's design file (``designs/tiller_top_keyed_1_1.json``) chains them into
six of the keyed bench's twelve run lines.

Build and runs
--------------

The sources came from ``make keyed11-on-1-0-source`` (commit ``24b8a7c``
with ``eco/keyed`` and the tests alone) and ``make keyed11-source`` (the
same with ``eco/keyed_1_1/rtl.patch``, sha256 ``8b905de2b8a3``). Each was
built in a scratch folder outside the repository with Verilator 5.046 and
the bench build of the sign-off command (``build.log.cmd`` of run
``top_keyed.fn5``), pointed at the copy and with that run's ``models.sv``
and ``probe.sv``, and the C++ made with ``-j 3``. Every run was started
from the checkout as::

   obj/bench +verilator+seed+1 +test=NAME +seed=N +keyed +period_ns=1.111

with the seed of the run line that the test joined.

A test sends its stream as a directed fabric: the bench's scheduling
leaves the stream's items alone, and the test writes their beats in the
order of the case, rules or not. The pin fills that the stream's jobs need
go at its head. The model judges each beat of a slot's next job against
its allowance when the beat is taken, refuses a third header in a slot,
and decides a command that finds no room at its header: held when the
commands ahead of it wait only on jobs whose packets have all been taken
and have their root or key beat, refused otherwise. A spoiled job gets a
FAIL verdict and a release after the current job's release and changes
nothing; a refused job or command has a refusal and no other message.
Each new test fails its run with an ``ingress stalled`` line once
``s_axis_tready`` has been low for 5,000 cycles with a beat offered; the
line names the first beat that the port did not take, which is up to four
beats behind the one that the block holds. On the 1.1 RTL the longest such
hold in the eight tests was 414 cycles (``second_key``, its held key load
and the 256-cycle initialization of a configuration).

Results
-------

======================= ====== ============================ =============================================== ===================
test                    row    joins run line               release 1.0: first error                        release 1.1
======================= ====== ============================ =============================================== ===================
``spoil_chunk``         CR-2a  ``workload``, seed 1         cycle 9,621, block beat of update 42, slot 0    PASS, 5,721 cycles
``spoil_fetch``         CR-2b  ``mixed``, seed 2            cycle 9,641, block beat of verify 52, slot 0    PASS, 5,931 cycles
``spoil_digest``        CR-2c  ``reset_cache``, seed 4      cycle 9,493, header of pin fill 5, slot 10      PASS, 5,203 cycles
``third_job``           CR-2d  ``reset_cache``, seed 4      cycle 9,622, block beat of update 66, slot 0    PASS, 9,510 cycles
``third_command``       CR-2   ``reset_both``, seed 5       cycle 7,638, block beat of update 72, slot 1    PASS, 9,781 cycles
``second_root``         CR-2e  ``flush_root``, seed 10      cycle 7,504, last beat of pin fill 1, slot 1    PASS, 8,621 cycles
``second_key``          CR-2f  ``workload``, seed 1         cycle 6,003, block beat of verify 40, slot 0    PASS, 5,909 cycles
``spoil_chain``         CR-2g  ``backpressure``, seed 6     cycle 9,631, block beat of verify 82, slot 1    PASS, 11,587 cycles
======================= ====== ============================ =============================================== ===================

Every 1.0 run ended with ``BENCH FAIL`` and the stall as its first error,
for example::

   [10688 ns, cycle 9621] ERROR: ingress stalled: s_axis_tready low for more than 5000 cycles with a beat offered (block beat of job 12 (update leaf 42, slot 0))
   BENCH FAIL: 3 errors in test spoil_chunk
   [8485 ns, cycle 7638] ERROR: ingress stalled: s_axis_tready low for more than 5000 cycles with a beat offered (block beat of job 18 (update leaf 72, slot 1))
   BENCH FAIL: 8 errors in test third_command

The legal parts of ``third_command``, ``second_root`` and ``second_key``
(the later command sent after all packets of the jobs before the first
waiting one) come first in each test and passed on both releases before
the breach. On 1.1 the refusals carried the fields of the interface note,
as traced runs show for the flush and the epoch swap of ``third_command``,
the configuration at D = 9 of ``second_root``, the key load of slot 0 of
``second_key``, and the verify of leaf 68 and the pin fill of pair 1 of
``third_job``::

   01a0000000000001  01a0000000000002  01a0000000000109  01a0000000000110
   0020000000000044  0120000000000001

The twelve lines of the bench as released, on the 1.0 RTL with the new
bench, gave logs identical line for line to those of the 1.0 bench (cycle
counts, figures, beats and messages), run times aside. The twelve lines
with the tests chained gave ``BENCH PASS`` on the 1.1 RTL; on the 1.0 RTL
the six lines with new tests failed on their first new test and the other
six passed. On 1.1 the existing tests end between 77 cycles earlier
(``slot_retire``) and 335 cycles later (``reset_cache``) than on 1.0, from
the RTL, and the workload figures became 12,908 cycles and engine
occupancy 0.9819 (12,907 and 0.9820 in 1.0).

Release 1.0 and the notes
-------------------------

The interface note and the review say that release 1.0 takes a third
waiting command into its staging and then holds the next header or
command. On the 1.0 keyed RTL, a scratch variant of ``third_command`` (not
kept) showed otherwise: behind a third flush that waited on an update
still missing its node fetch, the next verify's header and all of its 128
block beats were taken and hashed, and so was a fourth flush sent in its
place; in both streams the fetch behind them was taken, the update passed,
and the third and fourth flushes ran. The ingress stopped only in the
packet of a second verify behind the first. The test therefore sends two
verifies between the refused flush and the rest of the update's packets.

A third header in a slot can come after a waiting job within its allowance
only if that job's packet was cut short with an early ``s_axis_tlast``,
whose outcome the notes leave open. ``third_job`` sends the waiting
update's whole packet first, so on 1.0 it stops at that update's fifth
block beat, before the third header.

Mismatch on an earlier RTL patch
--------------------------------

The version of ``eco/keyed_1_1/rtl.patch`` in place when the tests first
ran (its applied RTL kept in the scratch folder) failed ``third_job``:

- stream, slot 0: verify V (header and 128 block beats), update W (whole
  packet), verify Y and pin fill of pair 1 (whole packets, both refused),
  V's node fetch, W's node fetch;
- expected: V PASS, then W FAIL and its release, refusals of Y and the
  pin fill;
- got: ``verdict slot 0 kind 0 FAIL index 64`` for V (seed 4), the rest as
  expected.

The same stream with V's fetch ahead of Y's header passed, so the block
took V's fetch as the refused job's. The patch of sha256 ``8b905de2b8a3``
passes the stream.

Checks seen failing
-------------------

The new checks of the bench's results failed on bad inputs: the stall
time-out on the 1.0 runs above, and the others on the 1.1 RTL with a
scratch copy of the bench that injects one fault per plusarg (not in the
patch):

========================================= ================= ==============================================================
injected fault                            test              first error
========================================= ================= ==============================================================
model never spoils a waiting job          ``spoil_chunk``   expected write-back level 9 node 554 ..., received verdict
                                                            slot 0 kind 1 FAIL index 42
model never refuses a command             ``third_command`` unexpected refusal slot 0 kind 3 index 001
model queues a command at once            ``second_root``   test: the model did not hold configuration 5
expected header bits off by one           ``second_key``    expected refusal slot 0 kind 3 index 111, received refusal
                                                            slot 0 kind 3 index 110
expected index of a refused job plus one  ``third_job``     expected refusal slot 0 kind 0 index 045, received refusal
                                                            slot 0 kind 0 index 044
bit 40 set in each refusal word           ``third_command`` refusal word 01a0010000000001 has bits set outside its fields
========================================= ================= ==============================================================

Run time
--------

User times on the shared machine moved by up to a third between
identical runs, so the bench was measured by its instructions under
callgrind (valgrind 3.24.0), one run at a time, in runs of the bench as
released (1.0 RTL) and of the bench with the tests chained (1.1 RTL; a
version of the patch that differs from the final one in comments alone):

==================================== ============ ============ ======
run lines                            1.0          1.1          change
==================================== ============ ============ ======
the six lines that the tests joined  11.85 G      16.20 G      +36.7%
the six other lines                  50.22 G      53.07 G      +5.7%
all twelve                           62.06 G      69.27 G      +11.6%
==================================== ============ ============ ======

The six other lines grow by the RTL alone: on three of them the new bench
took the same user time as the old one on the 1.0 RTL (14.83 s against
15.08 s, least of three interleaved runs each). With the lines that the
tests joined scaled by the same 5.7%, the eight tests take about 3.7 G,
5.9% of the bench as released. The sign-off command measured 34.8 s for
that bench (run ``top_keyed.fn5``), so the 1.1 bench should need about
38.8 s of its 40 s; the sign-off command had not run it then. It has
since measured 37.0 s in the record run of release_1_1 and 33.1 s in that
release's make signoff and release run (``rtl_simulation_s`` of the bench
check in each report), each beside another sign-off run.

Not checked
-----------

- A refusal while the egress FIFO is full: the note reserves its word, but
  no test holds ``m_axis_tready`` low across a breach.
- Where a legal hold shows at the ports: the legal parts check that the
  later command runs after the earlier ones, by the order of the messages,
  and not which beats wait.
- A cut-short packet (above), and an old leaf digest or a right pin-fill
  digest as the only beat beyond the allowance.
- A node fetch of a job admitted behind a configuration that changes D,
  sent before that configuration runs: the notes do not say how long it
  is, and ``second_root`` sends it after the release of the job that the
  configuration waits for.
- The base revision: the tests run with ``+keyed`` only.
- Three checks were not seen failing: that a job's refusal comes before
  the current job's release, and the tests' own checks on their streams
  (node fetches in job order, a slot for every fill, no control ahead of
  a directed one).
- Coverage, mutants, gate-level simulation and the sign-off command itself.
  The copies' ``designs/tiller_top_keyed.json`` still lists the files of
  ``build/keyed/src``, so the sign-off command cannot yet run the 1.1
  bench; the patch changes only its run lines.

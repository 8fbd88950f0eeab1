fabric_rules_1
==============

A monitor of the base revision's fabric rules (Tiller-ITE interface, section
Fabric rules) for the base top bench, its twelve base runs and its probe.
The monitor is ``tb/top/tiller_fabric_rules.sv``: a module that watches the
ports of ``tiller_top`` only (``s_axis_*`` in ``clk``, ``m_axis_*`` in
``cclk``), instantiated in the bench beside the DUT. It is the last bench file of
``designs/tiller_top.json``. ``designs/tiller_top_keyed.json`` does not list
it, so the keyed bench, which the keyed revision's test patch makes from the
same bench file, runs without it, and the bench file itself is unchanged.
Each breach is an ``$error`` that names the rule, the slot and the ``clk``
cycle (counted from time 0, as the bench counts its ``cycle``). Verilator
stops the run at the first one.

Rules and readings
------------------

Beats and words count when they are taken. Jobs are ordered by their
headers. The first job of a slot with no slot release taken yet is its
current job, and a header taken while it is open starts the slot's next job.

=================================== ==========================================================
rule                                what the monitor checks
=================================== ==========================================================
next job before release             until a release of the slot is taken on ``m_axis``, the
                                    next job has taken its header and at most four block
                                    beats: a fifth block beat, a pin-fill digest, a node fetch
                                    that goes to it, or a further job header is a breach
old leaf digest last                an update's packet ends on beat 129 after its header, and
                                    not before
configuration after configuration   at the header of a configuration (select 0), every job
                                    sent before the previous configuration since ``rst_n`` has
                                    closed its packet and, if a verify or update, taken its
                                    node fetch
third flush or configuration        the same at a flush or configuration header while two or
                                    more wait, for the jobs sent before the second latest of
                                    those waiting
job after update verdict            at a verify or update header, no update in its level-8
                                    subtree (leaf >> (D - 8), D from the last configuration
                                    header, 12 after ``rst_n``) still lacks its verdict
tuser within a packet               a beat's ``tuser`` is that of the open packet it continues
=================================== ==========================================================

A node fetch goes to the oldest job of its slot that still owes one. That
may be a job already released: ``flush_root`` holds two verifies' node
fetches back until the slot's third job is current. Packets are followed the
way the block's ingress parses them, per ``tid`` for job packets (``tuser``
0, 1 and 3), node fetches and reserved kinds, and as one stream each for
configurations and commands, because a node fetch may come between the block
beats of its slot's job and a configuration between the beats of any slot.
Pin fills are in no level-8 subtree. Messages are applied at the first
``clk`` edge after the ``cclk`` edge that took them, so that a beat taken at
the same instant as a release counts as sent before it.

Which flushes and configurations wait. A flush waits from its beat until
its flush done is taken, and flush dones go to the waiting flushes in order.
A configuration sends no message, so we count it as waiting until the
egress shows that it has completed: by the verdict of a job sent after it,
whose compares waited for it, or by the flush done of a later flush, since
both complete in ingress order. A completion that the egress does not show
yet therefore counts as waiting, and we judge against the latest two
counted, which asks the most of the stream. Counting a completed one as
waiting can only ask for the packets of jobs that were sent before it and
have been released since; a released job can still owe only a held-back
node fetch, and no base test sends a flush or configuration while one is
owed.

After ``rst_n`` the monitor starts empty with D = 12. A release of a lost
job that leaves the FIFO afterwards is taken as the release of its slot's
new job, if there is one, and a verdict when its kind and index match; that
can only make the monitor more lenient. The summary lines count the
messages that found no job.

Base runs
---------

Commit ``2c075c7`` (no change to ``rtl/`` or ``tb/`` since ``24b8a7c``) with
the monitor and the file list uncommitted. The bench was built with the
sign-off command's own lines of run ``top.fn5``
(``build/signoff/top.fn5/bench/build.log.cmd`` and ``compile.log.cmd``,
``models.sv`` from that bench folder and ``probe.sv`` from its design folder),
with the monitor added after the bench file, the object folder moved to
``/var/cache/tiller/rules11/bench/obj`` and ``make -j 3``: Verilator took
28 s and the C++ compile 1,460 s. Each run was the sign-off command's line
with the new binary, three at a time on one thread each; the twelve took
6 s together::

   fabric rules: beats 7007, job headers 303, behind a current job 279, most block beats before a release 4
   fabric rules: node fetches 48, flushes and configurations 1, judged against an earlier configuration 0, against two waiting 0
   fabric rules: verdicts, releases and flush dones matched 606, not matched 0
   BENCH PASS

(``workload``, seed 1.) Every run passed. Apart from the monitor's lines and
Verilator's report, each log is the same as that run's log in ``top.fn5``,
and the monitor's beat count equals the bench's own in every run. Figures
of run fabric_rules_1, from ``/var/cache/tiller/rules11/bench/runs``:

================ ====== ======= ====== ======= ====== ======== ======== ======= =========
run              result time s  beats  behind  most   flushes, against  against not
                                       current beats  configs  earlier  two     matched
================ ====== ======= ====== ======= ====== ======== ======== ======= =========
workload         PASS   0.64    7,007  279     4      1        0        0       0
mixed            PASS   1.03    8,580  291     4      2        0        0       0
reset_core       PASS   2.43    4,486  151     4      19       1        0       104
reset_cache      PASS   0.45    1,684  15      0      2        0        0       0
reset_both       PASS   1.24    2,154  32      4      7        0        0       5
backpressure     PASS   0.88    4,191  66      4      2        0        0       0
forged           PASS   0.79    5,403  62      4      2        1        0       0
pinfill          PASS   1.40    5,349  505     4      3        1        0       0
race             PASS   2.94    23,688 218     0      4        1        0       0
flush_root       PASS   1.04    7,638  159     4      10       2        1       0
random           PASS   1.03    6,327  147     4      5        1        0       0
config_pair      PASS   2.32    18,195 198     4      5        3        0       0
================ ====== ======= ====== ======= ====== ======== ======== ======= =========

Time is Verilator's wall time of the simulation. "Behind current" counts job
headers taken while the slot held a current job, "most beats" the most block
beats that a next job took before the release, "against earlier" and
"against two" the flushes and configurations judged by the last two rules,
and "not matched" the messages that found no job; they come only in the two
runs that reset the core with jobs in flight. Where the bench starts a next
job early it sends four block beats ahead, so the first rule's limit is
reached and never passed. Only one flush or configuration, in
``flush_root``, came while two were counted as waiting.

Probe
-----

``runs/fabric_rules_probe.patch`` on a copy of the bench file
(``/var/cache/tiller/rules11/probe/copy``): the plusarg ``+probe=NAME`` makes
the bench break one rule, as the patch's header lists. The probe bench was
built with the same lines as the base runs, the copy in place of the bench
file (Verilator 18 s, compile 1,458 s), and each probe was run alone with
the sign-off command's line for its test and the plusarg. The first probe,
a fifth block beat of a slot's next job::

   cd /work/main && prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/tiller/rules11/probe/obj/bench +verilator+seed+1 +test=workload +seed=1 +probe=next_beats +period_ns=1.111
   [13288000] %Error: tiller_fabric_rules.sv:125: Assertion failed in tiller_top_tb.dut.fabric_rules.breach:
   fabric rule next job before release: slot 9, cycle 11961: block beat 5 of the next job before the current job's release
   %Error: /work/main/tb/top/tiller_fabric_rules.sv:125: Verilog $stop

The run stopped there with exit code 1 and no ``BENCH PASS``, and so did
each other probe, each on its first failure line:

============= =========== ======================================================================
probe         test, seed  failure
============= =========== ======================================================================
next_beats    workload, 1 next job before release: slot 9, cycle 11961: block beat 5 of the next
                          job before the current job's release
next_fetch    workload, 1 next job before release: slot 9, cycle 11856: node fetch of the next
                          job before the current job's release
next_pin      pinfill, 8  next job before release: slot 0, cycle 551: pin-fill digest of the next
                          job before the current job's release
update_tail   mixed, 2    old leaf digest last: slot 4, cycle 16371: beat 128 after the update's
                          header ends the packet
config_config config_pair configuration after configuration: slot 6, cycle 2563: the job whose
              12          header was taken in cycle 2408 has its packet open after beat 15, sent
                          before the previous configuration
third         config_pair third flush or configuration: slot 6, cycle 2412: the job whose header
              12          was taken in cycle 2408 has its packet open after beat 1, sent before
                          the first of two waiting since cycles 2409 and 2411
subtree       mixed, 2    job after update verdict: slot 4, cycle 16436: leaf 135 is in level-8
                          subtree 67 of the update of leaf 135 in slot 4, which has no verdict yet
tuser         mixed, 2    tuser within a packet: slot 4, cycle 14422: tuser 0 in a packet that
                          began with tuser 1
============= =========== ======================================================================

In ``third`` the block took the beat of the second flush while the second
configuration and the first flush waited, so that breach was taken and seen.

The same probe bench without ``+probe`` passed ``workload`` (seed 1) as the
base bench does.

Not run
-------

The sign-off command itself was not run. Its gatesim and mutant checks
build the same bench file list and so will now carry the monitor; neither
was run here, nor the coverage check, whose figures cover ``rtl/`` only.
The keyed bench was not run, and its file lists were not changed. No probe
reaches the breach of a job header behind the next job: the next job's
packet is still open then, so such a beat of the same kind is a block beat
of the next job, as the block takes it too, and one of another kind a
``tuser`` change within a packet. We did not check that the probe streams
pass without the monitor.

The runs above bound the monitor into ``tiller_top``. The sign-off
command's design check then failed the base top on that ``bind``, since a
bench may not reach inside the design (run ``top.design_bind``), and a bind
into the bench module fails the same way. The monitor is now an instance
in ``tiller_top_tb.sv`` beside the DUT, with the same connections, and the
keyed test patch takes the instance out of the keyed bench, whose file is
unchanged. The design check passes with it. The twelve base runs with the
instance ran in the CI trial of the landed commit (README, section
Running); the probe was not run again.

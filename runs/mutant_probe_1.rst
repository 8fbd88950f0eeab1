mutant_probe_1
==============

An attempt at the tops' mutant survivors, after the age-matrix part of
the race and config_pair runs (commit ``9e37d74``, run ``top.fn2``), which
caught all 132 faults of a probe on the age bits of the usable slot pairs
but cannot reach the draw's survivor 29, and after the keyed top bench's
runs (``top_keyed.fn3``, ``release_1_0``), which left the same kinds of
survivors. It looked at the two survivors that a stimulus could
still reach in principle: base 27 and keyed 28 (the write clock of lane 1's
south staging register file inverted) and base 31 (lane 1's quiet flag stuck
at 0). Survivors 9 and 10 (a redundant hold term), 23 and 24 (an owner bit
that only an assertion reads, while the sign-off command's mutants run
without assertions) and 4, 29 and 30 (entries 12 to 31 of the in-flight
table, never admitted, review row CR-1) change nothing that any input can
show, so no test was tried on them.

Probe
-----

A scratch copy of commit ``d454f9d``'s RTL and top bench, outside the
repository, with the changes in ``runs/mutant_probe_1.patch``: one monitor
in the lane that prints every cycle in which the staging register files
are written and read at one address, one in the dispatcher that prints the
lanes' quiet flags in every cycle in which a root pass could go but for
them, and two scratch tests: ``root_busy`` sends six configurations among
the verifies of twelve busy slots, and ``root_lanes`` twelve among the
verifies of the nine slots of lanes 0, 2 and 3 (slot s runs on lane s / 3),
leaving lane 1 idle. The bench also printed every egress message. It was
built with Verilator 5.046 and the sign-off command's bench flags (its ``build.log.cmd`` of run
``release_1_0``), and run with the twelve plusargs of
``designs/tiller_top.json`` and, for the scratch tests, ``+seed=13``.

Results:

- Same-edge read and write of one staging address: none in any of the
  twelve runs. Only there does survivor 27 change a read, since a write on
  the falling edge lands half a cycle early with the same address and data.
  A transfer writes an entry's even address and then the odd one, and a
  staged read reads them in the same order, so the one same-edge pair that
  the lane's bus allows is a load of an entry's odd quarter one cycle after
  a stage of that entry, which the two-cycle stage history in ``load_ok``
  (``tiller_dispatch_lane``) holds off. We found no input stream that
  reaches the mutant.
- Root passes: 36 chances in the twelve runs, all with the four lanes
  quiet, so every root went on lane 0. Survivor 31 changes something only
  when lanes 0, 2 and 3 are all busy and lane 1 is quiet; the root pass
  then waits for another lane. ``root_busy`` gave 7 roots: 6 met four quiet
  lanes and 1 met lane 0 busy (flags 1110, lane 1 chosen, where the mutant
  would choose lane 2 at the same cycle). ``root_lanes`` gave 13 roots
  (24,011 beats in, 6,846 messages out, 34 s): 11 met four quiet lanes, 1
  lane 2 busy and 1 lane 3 busy. No root in the 56 met the state that the
  mutant needs, since a lane is busy only in the few cycles of a block or
  load transfer, and three lanes rarely are in the same cycle. A build of
  the scratch bench on the mutated design, to compare its egress messages
  with these, was stopped once that was clear: lane 0 was quiet at every
  root of ``root_lanes``, so the mutant would change nothing there. Read
  from the RTL, even in the state that it needs it only delays the root
  pass by the cycles that a lane stays busy: the root, its slot and the order of the egress
  messages stay the same, and neither the specification nor the interface
  note fixes the cycle of a root pass, so no test written from them can
  tell the mutant apart.
- The base bench's ``random`` run (seed 11), whose comment promises a new
  root in mid-traffic, sent no second configuration: its step 30 drew a
  command or a discard, which skipped the new root. Fixed in commit ``611c4ad`` for both
  benches: the new root follows the first job from step 30 on, and the run
  fails if none was sent. The base run now takes 6,327 beats and sends 464
  messages (5,571 and 308 before); the keyed run is unchanged in length
  (236 us), so its step 30 was a job.

Function checks on the fixed benches
------------------------------------

``signoff run ... --only design,bench,coverage,mutants,gatesim -j 7`` on
commit ``611c4ad``, both tops side by side, gatesim on the netlists of the
layouts of ``release_1_0`` (folders ``build/signoff/top.fn5`` and
``build/signoff/top_keyed.fn5``)::

   tiller_top
   PASS  design       14 of 14 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  bench        16 of 16 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 917 s
   OPEN  mutants      1 of 2 items passed, 1432 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

   tiller_top_keyed
   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 620 s
   OPEN  mutants      1 of 2 items passed, 1035 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Coverage: base 99.7% of lines and 98.6% of branches, keyed 99.8% and
98.7%, as in ``release_1_0``. The survivors are the same five in each
revision (base 9, 23, 27, 29, 31; keyed 4, 10, 24, 28, 30), and control
mutants stay at 19 of 20. The twelve base runs took 20.6 s of simulation,
the keyed ones 34.8 s.

Outcome
-------

We found no test, written from the documents, that catches any of the
survivors. By our reading of the RTL, in the base four change no port in any stream that the
interface note allows and 31 changes only the cycle of a root pass, which
the documents leave open; in the keyed top none of the five changes a
port. Both mutant rows stay in ``signoff/pending``. The probe patch is kept
here as a record only; make applies it nowhere.

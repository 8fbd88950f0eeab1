mutant_probe_2
==============

A probe of the keyed top's survivor 32, lane 1's quiet flag
(``u_dispatch.g_lane[1].u_lane.quiet``) stuck at 0. It is the keyed twin of
base survivor 31 in run record mutant_probe_1. The keyed draw had it on
another machine, where mutant 30 was set aside and redrawn. Here mutant 30 is
judged and survives, so 32 is never drawn, and we wrote the mutant into a
scratch copy of the RTL.

Probe
-----

Two scratch copies of the keyed source (``build/keyed/src``, from the
``eco/keyed`` patches as they stand since commit ``611c4ad``), outside the
repository. The probe copy carries the changes in
``runs/mutant_probe_2.patch`` (paths from the source root). The dispatcher
prints the four quiet flags in every cycle in which the root beat could go but
for them, and counts the cycles in which lanes 0, 2 and 3 are busy while lane
1 is quiet. The bench prints every egress message with its cycle and has four
scratch tests. ``root_busy`` and ``root_lanes`` are the base probe's tests,
written the keyed bench's way (class ``tests``, trees from ``new_tree`` with
the fabric keys, keys loaded by ``start_up``). ``root_phase`` runs 65 rounds
of nine verifies on lanes 0, 2 and 3 and sends each round's configuration at a
swept offset from the round's first header. ``root_burst`` holds
``s_axis_tvalid`` low until the engines of lanes 0, 2 and 3 have drained their
data entries, then sends data again and the configuration 0 to 63 cycles after
the hold. In these two the pin fills run on lane 1 and lane 1 has no leaf job.
The mutant copy is the probe copy with the quiet output of the ``g_lane[1]``
instance cut off from the root logic and tied to 0, as the mutant does, while
the monitor still reads the lane's own flag.

Both were built with the Verilator command of ``build.log.cmd`` of run
``top_keyed.fn5`` (its ``models.sv`` and ``probe.sv``), pointed at the copies,
and its ``make`` command at two jobs instead of four. The twelve runs take the
plusargs of ``designs/tiller_top_keyed.json``. Their ``test ... done`` lines
match those of ``top_keyed.fn5`` line for line.

Why pairs of beats never build the state
----------------------------------------

The swept offset in ``root_phase`` moved nothing, since the configuration
header always follows a block beat held for a full entry, and 64 of 66 roots
met lane 2 busy alone. After a hold every engine waits for data, and the
per-cycle trace (``+probe_trace``) of a 12-round ``root_burst`` run shows a
fixed pattern. A lane is busy with four loads from the third cycle after its
chunk's second beat, then quiet for the cycle in which the loads settle, then
busy with the block. The root can go three cycles after the configuration
header. A lane takes a stage at most every other cycle and the stream is in
order, so the second beats of consecutive chunks are three cycles apart, and
at the root's first chance only the last chunk's lane is still busy.
``root_burst`` with pairs gave 61 roots and never two busy lanes.

The interface note (section Fabric rules) does not tie a slot's block beats to
pairs, and the ingress counts beats per slot. With ``+single`` the bench sends
the block beats of the slots one by one in its round robin. After a hold the
second halves of three chunks then reach lanes 0, 2 and 3 in consecutive
cycles, and the configuration header behind them finds all three lanes busy.
One root of ``root_burst +single`` (seed 13), first in the probe build and
then in the mutant build::

   PROBE32 root lanes quiet 0010 used 0010 go 1 t=440940000

   PROBE32 root lanes quiet 0010 used 0000 go 0 t=440940000
   PROBE32 root lanes quiet 0010 used 0000 go 0 t=440941000
   PROBE32 root lanes quiet 0010 used 0000 go 0 t=440942000
   PROBE32 root lanes quiet 0110 used 0100 go 1 t=440943000

Results
-------

The flags at each root's first chance are printed lane 3 first, and 0010 is
the mutant's state. The state column counts the cycles of the probe run with
lanes 0, 2 and 3 busy and lane 1 quiet. The last column compares the mutant run's egress messages with the
probe run's, in content, order and cycle, and counts the roots that the
mutant held and the messages that left at another cycle.

=========================== ===== ============================= ====== ===================
run (seed)                  roots first chance                  state  mutant run
=========================== ===== ============================= ====== ===================
twelve sign-off runs (1-12) 60    60 x 1111                     3,183  same, cycles too
root_busy (13)              7     6 x 1111, 1 x 1110            231    same, cycles too
root_lanes (13)             13    11 x 1111, 1 x 0111, 1 x 1011 198    same, cycles too
root_phase (13)             66    2 x 1111, 64 x 1011           9,920  same, cycles too
root_burst, pairs (13)      61    8 x 1111, 53 one lane busy    3,213  same, cycles too
+single, 3 slots (13)       61    18 x 1111, no 0010            57     same, cycles too
+single (13)                61    10 x 0010                     11,104 10 held, 279 late
+single +hold=500 (14)      61    9 x 0010                      8,589  8 held, 797 moved
+single +updates=1 (15)     61    10 x 0010                     10,946 10 held, 12 late
+single +ready=60 (16)      61    7 x 0010                      11,046 7 held, 742 moved
+single +gap=5 (17)         61    8 x 0010                      11,298 7 held, 7,171 moved
+single +offset_step=5 (18) 61    9 x 0010                      10,850 9 held, 276 late
+single, all knobs (19)     61    9 x 0010                      12,045 9 held, 9 late
=========================== ===== ============================= ====== ===================

The ``+hold=500`` run also waits 1,700 cycles into each round before its hold,
and the last run sets ``+hold=200 +wait_in=700 +updates=1 +ready=70``. In the
seven single-beat runs on nine slots 62 of 427 roots met the state in the
probe build. The mutant build held 60 roots, 44 of them for one cycle, 4 for
two, 6 for three and 6 for four, until lane 0, 2 or 3 went quiet. In the
mutant runs 149 roots met lane 0 busy and lane 1 quiet. Those 60 were held,
and the other 89 went to lane 2 or 3 in the same cycle. All 48 runs end in
``BENCH PASS`` with no error line, and none of the design's assertions, which
the build keeps, fired. Every mutant run sends the same messages in the same
order as its probe run, so every verdict, write-back and release is the same.
Only their cycles move. In four runs messages come up to 67 cycles late, and
in ``+hold=500``, ``+ready=60`` and ``+gap=5`` they move by up to 88 cycles
either way. Run lengths match except ``+gap=5``, which ends at cycle 549,903
against 549,894. The 24 probe runs took 394 s and the 24 mutant runs 419 s.

Outcome
-------

The state that the mutant needs can be built by a stream that keeps the fabric
rules, and the mutant then holds the root pass for one to four cycles. We
found no test that catches it. Neither the specification (section Internal
interfaces, the root reaches the controller "on any lane, after the command")
nor the interface note (sections Order and Fabric rules) fixes the lane or the
cycle of a root pass, or when ``s_axis_tready`` rises again after the root
beat, and the later messages keep their order. A test could only fail the
mutant by a timing bound that no document sets. The mutant row stays as it
stands. The probe patch is a record only, and make applies it nowhere.

Not run
-------

The sign-off command was not run, and mutant 32 was not run through its mutant
flow, since this machine's draw does not hold it. The mutant written into the
RTL copy stands in for it. We ran no gate-level simulation and probed no other
survivor. A ``root_phase`` run with 200 rounds and ``+gap=10`` (seed 14) was
stopped after 102 roots, none of which met the state (35 x 1111, 66 x 1011
and 1 x 1010).

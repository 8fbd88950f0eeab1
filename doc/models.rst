Ordering protocol models
========================

The ordering controller keeps one in-flight entry a slot and decides, for
every step of every job, whether the step may issue now. Its rules are
given in the specification (Tiller-ITE specification, "In-flight table"),
and the outcomes they must give are in the interface note (Tiller-ITE
interface, "Order"). We checked these rules in two Murphi models before the
controller's RTL is relied on:

- ``model/ordering_messages.m`` is a message-level model. Steps and results
  of different jobs interleave freely, and a result is handled at any time
  after its step issued.
- ``model/ordering_pipeline.m`` is a cycle-level model of the controller's
  tables and pipeline, one rule per clock cycle.

Both are checked with Rumur (Debian package ``rumur``, v2025.02.02). With
the rules as written, the models find counterexamples that corrupt the
tree or give wrong FAIL verdicts. With the three rule changes below, and
two decisions on points that the specification leaves open, both models
pass at every size we ran.

Scaling and abstractions
------------------------

Both models use the smallest tree in which requests collide at cached
pairs, at the lowest pinned pair and at pinned pairs above it:

- Leaves are at level 3. Levels 3 and 2 are cached, level 1 stands for
  level 8 (the lowest pinned level), and the root is at level 0. In the
  text below "level 8" means level 1 of the models.
- Jobs use leaves 0, 1 and 4. Leaves 0 and 1 share every pair, and leaves 0
  and 4 share only pinned pair 1 and the root.
- A second size of the message model has pinned levels 1 and 2 and one
  cached level, with leaves 0, 2 and 4, so that a pin fill can have a
  parent and a child pin fill (pairs 1, 2 and 3).
- The node cache has one set of two ways.
- A run admits three jobs or commands, at most one of them a flush or a
  configuration, into two slots.

A node value is the vector of block versions under the node (the original
block, or the new block of update k) or a forged value. Merging two
children keeps both vectors, so a node value differs whenever any block
under it differs, as with SHA-256. All forged values are equal, which lets
an attacker reproduce its own forgery and is the cautious choice. Operand
order is not modelled.

Each input from the fabric takes three values in turn: the current tree
(as decided so far), the original tree, or a forged value. This holds for
the verify block, the update's old leaf digest, the node fetch and the pin
fill children. The node fetch comes at any time after the header. The
fabric rule on level-8 subtrees is not assumed, so the data checks also
cover the claim that a fabric that breaks it gets FAIL verdicts and never
a corrupt tree.

Message model
-------------

Jobs are admitted in order while a slot is free, and commands in the same
order at any time. Each job walks its steps as the specification's walk-step table gives them:

- A verify compares at level 3 (pass of the leaf), then computes and looks
  up each level up to level 8. A miss installs a pending line, and the echo
  of the next step fills its sibling half. The verdict validates or drops
  exactly the lines it installed.
- An update checks its old path to level 8, then writes its new path from
  level 3 to the root. Cached levels are written where the line is valid
  and always send a write-back. Pinned levels and the root become dirty,
  and a step below level 8 reads its pinned sibling at issue.
- A pin fill issues one step with three results (left, right and digest)
  and writes its pair on a match. The RTL issues it as a check and, after a
  match, a second step that passes the children into the pair. The fill's
  write range covers both, so the models' one step stands for the two.
- A flush waits for every earlier entry, writes back each dirty pinned node
  and the root, and sends flush done. A configuration waits likewise,
  clears every valid, pending and dirty bit and installs its root, which
  arrives as a separate result at any time after the command.

A step issues only when the hold rules let it and when room for every
message its result can produce is reserved in an egress FIFO of 8 words.
Its results come back in order but at any later point, interleaved with
the steps, results, node fetches and FIFO reads of other jobs. An install
may take any free way, which covers every replacement order. The reader
takes any complete message or stalls.

Pipeline model
--------------

The pipeline model holds the controller's state as registers and advances
it one cycle per rule:

- In-flight table: two entries with an age matrix, write ranges, reader
  flags, walk state and the installed way per level. Admission takes the
  lowest free entry and marks it later than every valid entry.
- Command register: the command with a mask of the entries admitted before
  it. An entry's bit clears when the entry frees.
- Tag state: valid, pending and owner slot for each way, and an LRU bit
  for the set. An install takes an invalid way, else the LRU way if it is
  valid, else the other valid way, never a pending line. A hit or an
  install makes the other way LRU.
- Request register: a step is raised with its hold check and reservation
  in one cycle and stays on the interface until the dispatcher takes it.
- Result register: a result arrives at least ``RESULT_SPACING`` cycles
  after the previous one, is registered in its arrival cycle, and is
  handled in the next cycle. Handling updates the tags, the data and the
  entry in that cycle and writes the first egress word.
- Egress: one word a cycle, a room counter with reservations, and a reader
  that takes a complete message or stalls. The entry is freed in the cycle
  its release word is written.

Each cycle, the environment chooses whether a result arrives and from
which slot, whether the dispatcher takes the request, and whether the
reader takes a message. The arbiter may pick any eligible entry but never
idles while one is eligible. The hold check reads the table as it stood at
the start of the cycle, so an update made by the result handled in the
same cycle is seen one cycle later. No other bypass is modelled.

The pipeline model is smaller on the data side. A write-back is 2 words,
the result spacing is 5 cycles and the FIFO holds 4 words. This keeps the
one spare cycle that the design has between the last word of the longest
handling and the next result (6 words, plus the result register, in 8
cycles). Verify blocks and old digests are current, siblings are current
or forged at level 3, pin fill children are current or forged on the
left, and the cache starts empty. Lane latencies are not modelled, so a
result may arrive in any cycle after the handshake, subject to the spacing.

Properties
----------

Both models check the same properties. A failed check stops the run with
a trace.

========== ==============================================================
group      checks
========== ==============================================================
ownership  Only the owner validates or drops a pending line, and only
           lines it installed. An install never replaces a pending line,
           and a set never holds two lines for one pair. An echo writes
           only the job's own pending line. An update never writes a pair
           that has a pending line.
data       A PASS is checked against the tree as serialized in admission
           order: the verify's block, the update's old leaf and siblings,
           and the pin fill's children must match it. A FAIL whose inputs
           match that tree, while the pinned pair it compares with is
           valid in that order, is an error. Write-backs and flush
           write-backs carry the serial values. At the end of a run every
           valid line, valid pinned pair and the root equal the serial
           application of the passing updates. No forged value is ever
           held in a valid line, a pinned pair or the root.
order      Every read of a stored node (compare, pin fill parent, pinned
           sibling) equals the serial tree at the reader's position and
           sees no write of a later job. Every write finds the values of
           all earlier writes and none of a later one. A job's messages
           leave as write-backs from level 3 upward, verdict, release.
steps      A step that was clear at issue stays clear until its result
           has been handled (checked in every state).
deadlock   Rumur's deadlock detection is on, and every rule except the
           final idle rule must raise a progress rank. The pipeline model
           does not fire a cycle in which nothing moves. So every run ends
           with all jobs finished, every message read and no room left
           reserved.
========== ==============================================================

Covers make sure that the collisions happen. Each case of the Order table
is a cover, for example an update's write waiting for an earlier verify, a
verify missing on another verify's pending line, an install evicting a
valid line and a command waiting between traffic. The pipeline model adds
covers for a request waiting on the dispatcher and a step yielding the
node-cache port to a result. A cover that is not reached fails the run.

Running the models
------------------

Rumur comes from Debian's package ``rumur``. ``make -f model/model.mk
model`` builds and runs the three checks from
scratch into ``build/model/`` with 4 threads. It fails if a run reports
an error, misses a cover or does not finish within 600 s.
``make -f model/model.mk model-findings`` rebuilds the models with the
rules as written and requires each finding below to reappear.

Figures from ``make -f model/model.mk model`` on this machine (15 cores,
4 threads for each run):

======================= ========== ============= ========
run                     states     rules fired   time (s)
======================= ========== ============= ========
messages                5,747,604  19,644,403    112
messages, two pinned    3,860,375  14,574,374    79
pipeline                9,076,140  25,718,119    182
======================= ========== ============= ========

Translating and compiling the three verifiers brings the whole target to
about nine minutes. Other builds shared the machine during our runs, and
the times varied between three runs of the same target (86 s to 112 s for
the message model, 182 s to 203 s for the pipeline model).
An earlier revision of the message model checked Rumur's liveness
property (every state can reach the end of the run) instead of the rank.
It passed with the same state count but took 393 s, mostly in the
single-threaded liveness phase, so we replaced it with the rank to stay
within five minutes.

Findings
--------

Each finding below is replayed by ``make -f model/model.mk
model-findings``, which rebuilds a model with one rule as written. With 4
threads the run stops at the first error that any thread reaches, so the
trace and the state count differ from run to run. One run gave:

=============================== ========= ========== =====================================
replay                          model     states     first error
=============================== ========= ========== =====================================
pin fill at its own pair        messages  2,498,653  a read misses an earlier write
pin fill at its parent only     messages  184,368    verify FAIL with matching inputs
pin fill range without Lp - 1   two pins  131,355    pin fill FAIL with matching children
pinned sibling read             messages  2,662,431  a read sees a later job's write
invalidation at admission       messages  109,175    verify FAIL with matching inputs
configuration root on arrival   messages  2,117,510  a write before an earlier write
pin fill at its own pair        pipeline  1,649,313  a read misses an earlier write
pin fill at its parent only     pipeline  362,921    verify FAIL with matching inputs
=============================== ========= ========== =====================================

The specification does not say at which level a pin fill's step is
checked. We tried both readings, and each gives a counterexample.

Pin fill checked at its own pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the step checked at level Lp on pair p, the message model finds a
corrupt tree:

- An update of leaf 0 passes its check and writes levels 3, 2 and 1, then
  issues its root step.
- A pin fill of pair 1 with the children of the old tree, admitted after
  the update, issues because level 1 has left the update's write range.
- The pin fill reads the root before the update writes it, passes, and
  writes the old children over the update's level-1 node. The update then
  writes the new root.

The pin fill reads node p at level Lp - 1, which the rules do not cover.
The replay stops at that read. Without the read check, an exploratory run
went on to the pin fill's PASS with the old children. The pipeline model
finds the same trace.

Pin fill checked at its parent node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the step checked at level Lp - 1 only, rule 2 no longer applies to
the pin fill's write of a level-8 pair:

- A verify of leaf 0 misses at levels 3 and 2 and issues its level-8
  compare.
- A later pin fill of that pair issues and makes the pair invalid.
- The verify's result finds the pair invalid and fails, although its
  inputs match the tree and the pair was valid when it was admitted.

Fix: a pin fill's step is checked at both levels, at Lp - 1 on the pair
that holds node p (where it reads) and at Lp on pair p (which it writes,
with rule 2 when Lp is 8).

Child pin fill, then a refill of its parent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two pinned levels and the fix above, the second size of the message
model finds a wrong FAIL:

- A pin fill of pair 2 issues. Its check will read node 2 in pair 1.
- A later pin fill of pair 1 issues, because nothing holds a write of
  level 1 against an earlier reader below level 8, and makes pair 1
  invalid.
- The digest of pair 2 finds its parent invalid and fails, although its
  children match the tree.

Fix: a pin fill's write range is Lp - 1 to Lp. Level Lp - 1 is held
because the check reads node p there. A later pin fill of a sibling pair
then waits for the earlier one, which costs little during the fills that
follow a configuration.

Pinned sibling read
~~~~~~~~~~~~~~~~~~~

An update's step at a level L below 8 reads its pinned sibling at level
L + 1 at issue. The message model finds that this read can see a later
job's write:

- An update of leaf 0 writes levels 3, 2 and 1.
- A later update of leaf 4 passes its level-1 check and writes levels 3,
  2 and 1, which writes node 3.
- The first update's root step then reads node 3 with the second update's
  change.

Both changes reach the root, and the ports show nothing, so the outcome of
the Order table holds. The rule that writes follow earlier readers does
not, and an assertion inside the controller that follows admission order
would flag it. The pipeline model does not reach this trace at its size
(a run with the rule as written passed with 9,278,235 states). With two
entries and an arbiter that never idles, the first update's root step
always issues before the second update has done three more steps. With
sixteen entries competing for the request interface, it can be delayed
that long.

Fix: after an update writes a level of 8 or less, that level stays in its
write range until the update's next step has issued. That step reads the
pinned sibling there, and a later writer waits about one step longer.

Decisions with counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two points that the specification leaves open give counterexamples when
decided the other way. The models use the safe choice:

- A pin fill's pair is "invalid from the start of the check". If the pair
  is made invalid at admission, the invalidation bypasses every hold rule
  and an earlier verify or update that compares at level 8 fails although
  its inputs match. The models make the pair invalid when the pin fill's
  step issues, after its hold check.
- A configuration's root arrives as a result, which is handled at once,
  while the configuration waits for earlier jobs. If the root is written on
  arrival, an earlier update's root write replaces it, and the
  configuration validates the update's root instead of its own. The models
  hold the configured root until the configuration runs. The replay stops
  when the root changes under the earlier update. An exploratory run with
  only the original tree's root went on to the configuration validating
  the update's root.

Each finding has a case for the top testbench among the test cases
(``tests/cases/ordering_*.txt``), with the job sequence, slots, leaves,
timing sweep and expected verdicts at D = 9.

Recommended changes to "In-flight table"
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Replace the write-range bullet with:

    The write range is the levels that the job has still to write: 0 to D
    for an update until its first write, then shrinking from the top after
    each write; Lp - 1 to Lp for a pin fill until it finishes; empty for a
    verify. An update keeps a written level of 8 or less in its range until
    its next step has issued, because that step reads the pinned sibling
    there. A pin fill keeps Lp - 1 because its check reads node p there.

Add after the two hold rules:

    A pin fill's step is at level Lp - 1 on the pair that holds node p (the
    root for p = 1) and at level Lp on pair p, and is held if either is
    held. Its pair is made invalid when the step issues.

Add to the paragraph on the root digest of a configuration (section
"Internal interfaces"):

    The controller holds the digest until the configuration runs and then
    writes it to the root.

With these changes the sentence that the rules give every pair the order
of admission holds in both models.

Decisions where the specification is silent
-------------------------------------------

- The write range shrinks from level D towards the root. After an update
  writes level L, the range is 0 to L - 1. With the change above, a level
  L of 8 or less stays until the next step issues.
- A pending line is neither valid for compares nor free for installs. An
  update writes a cached node only into a valid line, and the models check
  that it never meets a pending line for its pair.
- An update writes its pinned nodes whether or not the pinned pair is
  valid, so that a pair left invalid by a failed refill still holds the
  current values.
- A pin fill leaves dirty bits as they are.
- Egress room is reserved in the cycle the step issues, after its hold
  check, so a held step holds no room. A flush reserves room for one
  write-back at a time, because its write-backs can exceed the FIFO.
- The block sends a write-back of the root with every flush, dirty or not.
  The models write the root back only when it is dirty, which differs from
  the block. The models check every value that they write back against the
  serial tree.
- One command is held at a time. A command waits for every entry admitted
  before it, and later entries are held until it completes.
- In a cycle in which the result path handles a result, a step that needs
  a node-cache port at issue (the pinned sibling read, or the pin fill's
  invalidation) waits a cycle, because the macros have a single port and a
  result never waits.

What the models leave out
-------------------------

- Sizes: a tree of depth 3 instead of 9 to 12, two slots instead of 16,
  three admissions a run and one set of two ways. Two commands in one run
  ("two configurations or flushes", in ingress order) are not covered.
- The configuration root is either the current tree's root or the
  original tree's. Operand order in a node is not modelled.
- The lanes, the dispatcher's transfer timing and result-slot reservation,
  the staging rules, ingress back-pressure, resets, the egress pointer
  crossing and the keyed revision.
- In the pipeline model, handling a result reads and writes the tags and
  the pinned pairs in one cycle, and a verdict validates all its lines in
  that cycle. With single-port macros this takes more than one cycle, and
  the RTL must keep issue-side accesses out of those cycles.
- The make target replays only the two pin fill findings in the pipeline
  model. A separate run with the configuration root written on arrival
  also failed there (1,210,071 states, a write before an earlier write).
  The invalidation at admission was not tried there, the pinned sibling
  read is not reached there, and the pin fill range finding needs two
  pinned levels, which the pipeline model does not have.

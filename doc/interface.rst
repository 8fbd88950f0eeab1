Tiller-ITE interface
====================

Tiller-ITE checks 4 KiB blocks against a binary SHA-256 hash tree and updates
the tree when dirty blocks are written back. This note gives what is seen at
the ports of ``tiller_top`` and of the lane partition ``tiller_lane``. It is
the document that the testbenches and the reference model are written from.
The hash is SHA-256 as FIPS 180-4 defines it.

Tree
----

The tree has its leaves at level D, where D is configured from 9 to 12.
Nodes are numbered in heap order: the root is node 1 at level 0, and the
children of node n are nodes 2n (left) and 2n+1 (right). A node at level L
has an index from 2^L to 2^(L+1) - 1. Block j (0 to 2^D - 1) is the leaf
node 2^D + j.

- A leaf digest is SHA-256 of the 4096-byte block.
- A node digest is SHA-256 of the 64-byte message made of its left child's
  digest followed by its right child's.

The two children of node p form pair p. Pairs of nodes at levels 1 to 8
(pairs 1 to 255) are pinned on chip. Pairs of nodes at levels 9 to D are
cached. The root itself is held on chip with the pinned pairs.

Digests, data and byte order
----------------------------

A 256-bit digest is carried with its first byte in bits 255:248. In SHA-256
terms, hash word H0 sits in bits 255:224 and H7 in bits 31:0. Block data is
carried the same way: the first ingress beat of a block holds block bytes 0
to 31, byte 0 in ``s_axis_tdata[255:248]``. Egress words carry a digest as
four words, bits 255:192 first.

Ports of tiller_top
-------------------

=================== ===== ======= ============================================
port                dir   clock   function
=================== ===== ======= ============================================
clk                 in            core clock, 900 MHz
rst_n               in    async   core reset, active low
cclk                in            block-cache clock, 1.0 GHz, asynchronous
crst_n              in    async   block-cache reset, active low
s_axis_tdata[255:0] in    clk     ingress data
s_axis_tvalid       in    clk     ingress beat valid
s_axis_tready       out   clk     ingress beat accepted
s_axis_tlast        in    clk     last beat of a packet
s_axis_tid[4:0]     in    clk     slot of a job packet or node fetch, not
                                  read for configuration and command
                                  packets
s_axis_tuser[2:0]   in    clk     packet kind
m_axis_tdata[63:0]  out   cclk    egress data
m_axis_tvalid       out   cclk    egress word valid
m_axis_tready       in    cclk    egress word accepted
m_axis_tlast        out   cclk    last word of a message
m_axis_tuser[1:0]   out   cclk    message kind
scan_en             in    both    scan shift enable
scan_in[7:0]        in    both    scan chain inputs
scan_out[7:0]       out   both    scan chain outputs
=================== ===== ======= ============================================

Both streams follow the AXI4-Stream handshake. A beat or word is transferred
in a cycle in which valid and ready are both high. Once the block raises
``m_axis_tvalid`` it holds the word and its sideband unchanged until the
word is taken, except while ``crst_n`` resets the egress side.

The scan ports are functional only in scan shift. In functional operation
``scan_en`` must be held low.

Slots and engines
-----------------

The block has ``4 x ENGINES`` slots, one for each round engine. ENGINES is
the number of engines in a lane and is 3 in this revision, so slots 0 to 11
are used. Slot s runs on engine ``s mod ENGINES`` of lane ``s / ENGINES``.
Each slot holds at most one job at a time. A job is a verify, an update or a
pin fill. A job or node-fetch packet whose ``s_axis_tid`` names a slot of 4 x
ENGINES or more is taken and discarded.

Ingress packets
---------------

``s_axis_tuser`` gives the kind of a packet and must be equal on all of its
beats. ``s_axis_tlast`` marks its last beat.

===== ============= =========================================================
tuser packet        beats
===== ============= =========================================================
0     verify        header, 128 block beats
1     update        header, 128 block beats of the new block, old leaf digest
2     node fetch    D - 8 sibling digests, for the job in the slot
3     pin fill      header, left child digest, right child digest
4     configuration header, root digest
5     command       header
6, 7  reserved      taken and discarded
===== ============= =========================================================

Header fields (other bits must be zero and are not read):

============= ========= ======================================================
packet        bits      field
============= ========= ======================================================
verify        11:0      leaf index j (0 to 2^D - 1)
update        11:0      leaf index j (0 to 2^D - 1)
pin fill      7:0       pair index p (1 to 255)
configuration 3:0       depth D (9 to 12)
configuration 7:4       register select: 0 root and depth, others reserved
command       3:0       command: 1 flush, 2 key epoch swap (reserved)
============= ========= ======================================================

The keyed revision uses the reserved selects, command 2 and header bits 16
to 19 (section Keyed revision).

The node fetch of a job carries the sibling of each node on the path at
levels D down to 9: beat k (k = 0 for the first) is the sibling of the path
node at level D - k. The fabric sends a node fetch for every verify and
update, in the same slot, at any time after the job's header.

Within a slot, a verify, update or pin-fill packet starts only after the
previous one has ended. The node fetch may come at any time after its job's
header, also between the beats of the job's own packet.

Fabric rules
------------

The fabric must keep these rules. The block checks none of them. A fabric
that breaks the last one gets FAIL verdicts, never a corrupt tree.

- A slot's next job may be started before the slot's release message for the
  current job. Before that release the fabric sends at most the header and
  the first two chunks (four block beats) of the next job, and none of its
  node fetch or pin-fill digests.
- An update's old leaf digest is the last beat of its packet.
- Configuration and command packets may be sent at any time, between the
  packets of other slots. A configuration packet's two beats are sent back
  to back.
- A configuration that follows another configuration is sent only after
  every packet of the jobs sent before that earlier configuration. The block
  parks one root digest at a time. It takes the later configuration's header
  into its command staging and then holds the root beat, and so the beats
  after it, with ``s_axis_tready`` low until the earlier configuration has
  completed.
- At most two flushes and configurations wait at a time, each for the jobs
  sent before it. A third is sent only after every packet of the jobs sent
  before the first of the two, because the block takes the third into its
  command staging and one more header or command behind it, and then holds
  the next header or command, with ``s_axis_tready`` low, until the first
  has completed.
- A job in the same level-8 subtree as an earlier update is sent only after
  that update's verdict.

A block beat for a slot whose staging is full, and a beat that the block
cannot take for any other reason, is held off with ``s_axis_tready`` low.
The block takes beats of other slots only after that beat, so the stream is
handled in order. An idle block holds ``s_axis_tready`` high. It does not
wait for ``s_axis_tvalid``.

Egress messages
---------------

Every message starts with a word whose bits 63:62 give its kind, equal to
``m_axis_tuser`` on all of its words. ``m_axis_tlast`` marks its last word,
and is low whenever ``m_axis_tvalid`` is low.

===== =============== ===== =================================================
tuser message         words fields
===== =============== ===== =================================================
0     verdict         1     61:57 slot, 56:55 job kind, 54 pass, 11:0 index
1     node write-back 5     word 0: 51:48 level, 12:0 node index;
                            words 1 to 4: digest bits 255:192 to 63:0
2     slot release    1     61:57 slot
3     flush done      1     none
===== =============== ===== =================================================

The job kind in a verdict is 0 for a verify, 1 for an update and 2 for a pin
fill. The index is the job's leaf index or pair index. The pass bit is 1 for
PASS and 0 for FAIL. All other bits are zero.

Jobs
----

Verify
~~~~~~

The block computes the leaf digest of block j and walks up the path. At
each level L from D to 9 it looks up pair ``(2^D + j) >> (D - L + 1)`` in
the node cache. The first level at which the pair is cached and valid gives
the compare. At level 8 the pinned pair gives it. The verdict is PASS when
the computed node equals the stored one and FAIL otherwise. A verify that
reaches a pinned pair that is not valid returns FAIL.

A pair that is not cached on the way is installed as a pending line, made
of the computed node and its staged sibling, and is owned by the verify. The
owner makes its pending lines valid on PASS and drops them on FAIL. No other
job compares against a pending line, replaces it or installs the same pair.
When neither way of the set is free (invalid, or valid and not pending) no
line is installed.

Update
~~~~~~

An update of leaf j carries the new block and the old leaf digest. The block
computes the new leaf digest, then checks the old path: from the old leaf
digest it computes each node up to level 8, and compares it with the cache
at every level where its pair is cached and valid and with the pinned pair at
level 8. Every sibling at levels D to 9 is taken from the node fetch. Any
mismatch, or a pinned pair that is not valid, gives FAIL, and nothing is
written.

When the check passes, the new leaf digest is walked to the root with the
same staged siblings at levels D to 9 and the pinned siblings above. Each new
node is written where it is held: into its cache line if that line is valid,
into its pinned pair at levels 1 to 8, and into the root. For every node at
levels 9 to D a node write-back is sent, whether or not it was cached. The
PASS verdict is sent once level 9 has been written. The slot is released
once the root has been written. Pinned nodes that an update wrote, changed
or not, are dirty until a flush writes them out.

Pin fill
~~~~~~~~

A pin fill of pair p (children 2p and 2p + 1) computes the digest of the two
given children and compares it with node p, which must be valid: the root
for p = 1, otherwise the node held in pinned pair ``p >> 1``. The check
starts once every earlier job that reads or writes pair p or node p is done
with it, and the pair is invalid from then on. On a match it is written and made
valid, and the verdict is PASS. Otherwise it stays invalid and the verdict
is FAIL. A pin fill never sets a dirty bit.

Configuration
~~~~~~~~~~~~~

A configuration packet with select 0 sets the depth D and the root. It waits
until every job that was admitted before it has finished, and it holds every
later job's compares and writes until it completes. It then clears the valid,
pending and dirty state of every cache line and pinned pair, with
``s_axis_tready`` low for the 256 cycles that this takes, and makes the root
valid. Pinned pairs must then be filled again, level by level from pair 1.

Commands
~~~~~~~~

Flush waits like a configuration. It then sends a node write-back for the
root, dirty or not, and for every dirty pinned node (level and node index as
above), clears their dirty bits, and sends a flush-done message after the
last write-back. Key
epoch swap is reserved for the keyed revision and is taken and discarded.

Slot release
~~~~~~~~~~~~

A slot-release message is sent when a job's engine can take the next job:
after the verdict of a verify or pin fill, after a FAIL verdict of an update,
and after the root write of a passing update. It always follows the job's
verdict.

Egress room
~~~~~~~~~~~

The egress FIFO holds 64 words. Room for a message is reserved just before
the step of a job that can produce it, and only that step waits for room.
Job starts and block beats never wait for egress room. No result waits on a
full FIFO and no message is lost, however long ``m_axis_tready`` stays low.

Order
-----

Messages of one job leave in this order: write-backs from level D upward,
verdict, slot release (the update's verdict comes after its level-9
write-back). Messages of different jobs interleave freely, except for the
rules below. Jobs are ordered by admission, which is the order of their
headers on ingress (for a slot's next job, the release of its current job
if that comes later).

Where requests meet on one node, pair or resource, the outcome is:

============================== ===============================================
case                           outcome
============================== ===============================================
verify, then update in the     the update's first write waits until the verify
same pair or subtree           has finished; the verify sees the old tree
update, then verify on its     the verify's compare at each level waits until
path                           the update has written that level; it sees the
                               new tree (FAIL if its siblings were fetched
                               before the update's verdict)
update, then update sharing a  writes keep admission order at every shared
pinned ancestor                node; both changes reach the root
pin fill, then pin fill of a   the child's check waits for the parent's write
child pair
pin fill, then verify or       the later job waits for the pin fill's write
update reading that pair
install against eviction       a pending line is never replaced; a valid line
                               may be replaced by an install
two verifies missing on the    the first installs the pair; the second neither
same pair                      compares against it nor installs it
verify, then verify            free order
flush or configuration         waits for every earlier job; later jobs'
against traffic                compares and writes wait for it
flush, then update             the update's pinned writes come after the flush
                               write-backs and stay dirty
two configurations or flushes  in ingress order
============================== ===============================================

Resets
------

``rst_n`` and ``crst_n`` may be asserted at any time. Each passes through a
two-flop synchronizer in its own clock, so the logic behind it enters and
leaves reset on clock edges. While a reset is active, no port behind it
accepts a transfer.

======================== ====================================================
reset                    effect
======================== ====================================================
rst_n alone              The core, the lanes and the FIFO write side reset.
                         Jobs in flight are lost without verdicts.
                         ``s_axis_tready`` is low during the reset and for
                         the 256-cycle initialization that follows it.
                         A message whose last word was not yet written is
                         dropped whole; every complete message already in
                         the FIFO is still delivered. Dirty pinned nodes
                         and the root are lost, so after an ``rst_n`` that
                         no flush preceded, the tree in DRAM must be
                         rebuilt before the configuration.
crst_n alone             The FIFO read side and ``m_axis_`` reset.
                         ``m_axis_tvalid`` is low from the third ``cclk``
                         cycle after ``crst_n`` falls, and a word taken
                         before then is delivered. Delivery then restarts at the first word of the message that
                         was in progress. The core holds its messages back
                         through egress room meanwhile.
both together            All of the above, and the FIFO is emptied.
======================== ====================================================

Minimum lengths:

- ``rst_n`` must stay low for at least 16 cycles of ``clk``.
- ``crst_n`` must stay low for at least 16 cycles of ``cclk``.
- To empty the FIFO, both must be low together for at least 16 cycles of
  each clock.

Resets that are never low together at the pins act alone, however close
they are. An overlap shorter than 16 cycles of each clock acts either as
both together or as each alone.

A reset shorter than this may leave the domain in an undefined state until
the next reset of the required length. After reset the cache and pinned
pairs are invalid, D is 12 and the root is not valid, so every verify FAILs
until a configuration and pin fills have been sent.

Ports of tiller_lane
--------------------

Each lane holds ENGINES round engines and two 64x64 staging macros, and has no
state that the top does not drive. It is clocked by ``clk`` and reset by the
top's synchronized core reset ``rst_n`` (synchronous, active low). Its job
bus comes from the dispatcher on the west edge, and its results leave on the
east edge. The lane has no busy output. The dispatcher keeps the timing rules
below, because every transfer has a fixed length.

================== ===== ======================================================
port               dir   function
================== ===== ======================================================
clk                in    core clock
rst_n              in    synchronized core reset, active low
job_valid          in    transfer valid
job_kind[2:0]      in    transfer kind
job_engine[2:0]    in    engine 0 to ENGINES - 1
job_entry[1:0]     in    staging entry
job_beat           in    beat within a chunk (0 for bytes 0 to 31)
job_left[1:0]      in    node message left operand source
job_right[1:0]     in    node message right operand source
job_first          in    block starts from the initial hash value
job_pad            in    block is the leaf padding block
job_echo           in    node job returns its staged operand too
job_tag[2:0]       in    tag returned with the result
job_epoch          in    key epoch select (keyed revision)
job_level[3:0]     in    node level (keyed revision)
job_index[11:0]    in    node index within its level (keyed revision)
job_data[255:0]    in    beat, digest or sibling
res_valid          out   result valid
res_engine[2:0]    out   engine that produced the result
res_tag[3:0]       out   bit 3: data passed through; bits 2:0: job_tag
res_digest[255:0]  out   result digest or data
scan_en            in    scan shift enable
scan_in[7:0]       in    scan chain inputs
scan_out[7:0]      out   scan chain outputs
================== ===== ======================================================

The keyed-revision inputs are carried now so that the keyed drop changes no
pin. The base revision does not read them (section Keyed revision).

Each engine holds its digest register (own), a held register, a 512-bit
block buffer and a two-chunk share of the data staging and four sibling
entries of the sibling staging.

Operand sources for ``job_left`` and ``job_right``: 0 own digest, 1 held
register, 2 ``job_data``, 3 sibling entry ``job_entry``. At most one of the
two may be 3.

Transfers. Cycle t is the cycle in which ``job_valid`` is high at the lane's
pins.

==== =========== =============================================================
kind name        action
==== =========== =============================================================
0    stage data  writes ``job_data`` into data entry ``job_entry`` (0 or 1)
                 of the engine, bytes 0 to 31 (beat 0) or 32 to 63 (beat 1)
1    stage sib   writes ``job_data`` into sibling entry ``job_entry``
2    hold        held register takes ``job_data``
3    swap        own digest and held register exchange
4    load        block buffer quarter ``job_entry`` takes quarter
                 ``job_entry`` of data entry ``job_beat``
5    block       compresses the block buffer (or, with ``job_pad``, the leaf
                 padding block) into the own digest; with ``job_first`` it
                 starts from the initial hash value
6    node        own digest becomes SHA-256 of the message made of the left
                 and right operands; the result leaves at t + 134; with
                 ``job_echo`` the staged operand also leaves at t + 4, marked
                 as passed through
7    pass        the left operand leaves at t + 4, marked as passed through
==== =========== =============================================================

A quarter is 16 bytes: quarter q of a chunk holds bytes 16q to 16q + 15,
and buffer quarter q becomes message words 4q to 4q + 3.

Timing rules that the dispatcher keeps for each lane:

- At most one transfer per cycle.
- A stage data or stage sib at t writes the staging in cycles t + 1 and
  t + 2: no other stage transfer at t + 1, and no read of that entry before
  t + 3.
- A load at t reads the staging at t + 1. A node with a staged operand and a
  pass of a staged entry read it at t + 1 and t + 2: no transfer that reads
  the staging at t + 1.
- A block at t keeps the engine busy up to t + 64. The engine's next block,
  node, swap or pass of the own digest may come at t + 65, and sees the
  block's result.
- A node at t keeps the engine busy up to t + 133; its next transfer of those
  kinds may come at t + 134.
- The loads of a block's buffer come after the previous block and at least
  two cycles before the block that uses them.
- A hold may come at any time, except in the three cycles after a node or
  pass that reads the held register.
- Results of one lane never meet in one cycle.

A node result appears on ``res_`` at exactly t + 134, which is the node
latency from the west port to the east port. ``res_valid`` is high for one
cycle per result. After ``rst_n``, every engine is idle and ``res_valid`` is
low. The staging and the engines' registers are not cleared, and a transfer
must not read what it has not written.

Keyed revision
--------------

This section applies only to the keyed revision, the final RTL drop.
Everything above holds for both revisions unless this section changes it.
The base revision reads none of the fields below. It takes and discards
configurations with select 1 or 2 and the epoch swap command, reads no
header bit outside the header table above, sends zero in bit 52 of all
write-backs, and its lanes ignore ``job_epoch``, ``job_level``, ``job_index``
and the key-load transfer.

Keyed node digest
~~~~~~~~~~~~~~~~~

Leaves are unchanged. A node n at level L, with index i = n - 2^L within its
level and epoch bit e, is::

    C(C(K[e], left || right), P)

C is the SHA-256 compression with its feed-forward, and K[e] is the value of
key slot e, which takes the place of the initial hash value. P is the
standard padding block of a 64-byte message (W0 ``80000000``, W15
``00000200``, all other words zero) except for W14, which is
(L << 16) | i. The specification (Tiller-ITE specification, section Keyed
revision) gives the block word by word and two check values.

Each internal node has an epoch bit, the slot that its digest was computed
with, and the fabric keeps it with the node. The block holds two key slots
and the number of the current slot. After ``rst_n`` both slots are zero and
slot 0 is current. Leaves have no epoch bit.

Packets
~~~~~~~

===== =========================== =============================================
tuser packet                      beats
===== =========================== =============================================
4     configuration, select 0     header, root digest
4     configuration, select 1, 2  header, key
5     command 2 (epoch swap)      header
===== =========================== =============================================

Header fields added by the keyed revision. All other bits must still be
zero and are not read.

============= ========= ======================================================
packet        bits      field
============= ========= ======================================================
verify        19:16     epoch bits of the path nodes: bit 8 + L for the node
                        at level L, L = 8 to D - 1; bits for L >= D zero
update        19:16     epoch bits of the old path nodes, as for a verify
pin fill      16        epoch bit of node p, for p = 2 to 255; not read for
                        p = 1
configuration 7:4       register select: 0 root and depth, 1 key slot 0,
                        2 key slot 1, others reserved
configuration 16        select 0: epoch bit of the root
command       3:0       2: epoch swap
============= ========= ======================================================

The key beat carries the 256-bit value in the layout of a digest. Its word 0,
which replaces H0 of the initial value (``6a09e667``), is in bits 255:224.
A key configuration has exactly two beats, and its header bits 3:0 must be
zero. It changes neither the depth nor the root.

Node write-backs carry the node's epoch bit in bit 52 of word 0, which
becomes ``52 epoch, 51:48 level, 12:0 node index``.

=============================== ==============================================
write-back                      bit 52
=============================== ==============================================
update, levels 9 to D - 1       the current slot
update, level D (the new leaf)  0
flush, dirty pinned node        the current slot when the update wrote it
flush, root                     the root's bit from the last configuration, or
                                the current slot when an update last wrote it
=============================== ==============================================

Key loads and the swap send no egress message, and no message or port
carries a key.

Jobs and commands
~~~~~~~~~~~~~~~~~

- A verify computes each node at level L, up to the level of its compare,
  with the key slot that its header bit 8 + L names.
- An update checks its old path the same way with its header bits. Its new
  nodes are computed with the current slot, and their write-backs carry it.
- A pin fill of pair p >= 2 computes node p with the slot of its header bit
  16. A pin fill of pair 1 uses the root's bit, from the last configuration
  or, if an update has written the root since, the current slot of that
  update.
- A configuration with select 0 also sets the root's bit.
- A key load writes the key into the slot for later jobs. The epoch
  swap makes the other slot current.
- A flush sends each write-back with the bit in the table above.

A key load and an epoch swap each wait until all jobs admitted before them
has finished (released its slot). While they wait, later jobs are admitted
and take their block beats and node fetches, but their compares and writes
are held until the load or swap has completed. The block queues one key
load at a time. A later key load's header waits in the command staging, and
its key beat and any header or command after it are held with
``s_axis_tready`` low, until the earlier load has completed. Release 1.0
queued the later load at once and held its key beat instead, which the
stream sees as the same hold.

If both slots hold the same value, a wrong epoch bit gives the right digest,
and the job passes. The FAIL outcomes below assume that the slots differ.

Keyed fabric rules
~~~~~~~~~~~~~~~~~~

These rules are added for the keyed revision, and the first replaces the
base rule on a configuration that follows another.

- A configuration, key load or epoch swap that follows another of these is
  sent only after every packet of the jobs sent before that earlier one.
- The base rule on a third waiting flush or configuration counts key loads
  and epoch swaps too.
- After each ``rst_n`` both slots are loaded again, followed by an epoch
  swap if slot 1 was current, before any verify, update or pin fill
  (Integration notes, section Keys after reset).
- Header and pin-fill epoch bits are the bits that the fabric keeps with
  those nodes. For a pinned node or the root that an update has rewritten
  since the last flush, the bit is the slot that was current for that
  update.
- A slot is loaded only when no node of the tree uses it. At D = 12 this
  means that, after the swap away from the slot, all internal nodes have
  been rewritten under the other slot and flushed (Tiller-ITE
  specification, section Keyed revision, Retiring a slot).

A fabric that breaks the last rule gets FAIL verdicts, never a false PASS.

Keyed order
~~~~~~~~~~~

Where keyed requests meet, the outcome is:

============================== ===============================================
case                           outcome
============================== ===============================================
key load, then jobs            the jobs' compares and writes wait until the
                               key is in all four lanes; their nodes use the
                               new value
jobs, then key load            the load waits until those jobs have released
                               their slots; their nodes use the old value
epoch swap against jobs        as for a key load; updates admitted before the
                               swap write their new nodes and write-backs with
                               the old current slot, later ones with the new
update, then swap, then flush  the update's pinned nodes are written back
                               with the slot that was current before the swap
two key loads of one slot      in ingress order; later jobs use the second
                               value
key loads, swaps, flushes and  in ingress order
configurations
second key load while a key    its key beat held with ``s_axis_tready`` low
load waits                     until the earlier load has completed, or the
                               load refused (section Stream breaches)
job after ``rst_n`` before     computed with the zero value of the cleared
keys are loaded                slots: all pin fills get FAIL, so all
                               verifies and updates do too; this is defined
                               behaviour
wrong epoch bit that a         that job gets FAIL; an update writes nothing,
verify, update or pin fill     and a pin fill leaves its pair invalid until a
reads                          pin fill with the correct bit; the bit is not
                               stored, so it leaves no other trace
wrong root bit in a            the pin fill of pair 1 gets FAIL and no pair
configuration                  can be filled; a new configuration with the
                               correct bit recovers
slot loaded while nodes still  any job that recomputes such a node gets
use it                         FAIL, a failing update writes nothing and a
                               failing pin fill leaves its pair invalid; jobs
                               that compare before reaching such a node are
                               not affected; loading the old value again
                               restores them
============================== ===============================================

Stream breaches
~~~~~~~~~~~~~~~

From release 1.1 the keyed revision decides every beat that breaks a slot
rule or a command rule when the beat arrives, so no stream can stop the
block. Release 1.0 held such a beat with ``s_axis_tready`` low, as the base
does, and stopped for good whenever the job or command that it waited for
needed a packet behind the held beat (Tiller-ITE design review, section
Found during closure, rows CR-2 to CR-2g).

=========================================== =====================================================
breach                                      outcome from release 1.1
=========================================== =====================================================
a beat of a slot's next job that the slot   the beat, the rest of that job's packet and its node
rules forbid before the current job's       fetch are taken and dropped; after the current job's
release: a fifth block beat, a node-fetch   release the next job gets a FAIL verdict and then a
beat or a pin-fill digest                   slot release; it computes nothing and changes no
                                            line, pair or root
a header for a slot that holds a current    the header and its packet are taken and dropped, and
job and a next job                          a refusal names the job (timing below); its node
                                            fetch is dropped when it comes; the slot's two jobs go
                                            on, and the next one gets FAIL as above
a flush, configuration, key load or epoch   it waits as in the base if every command that must
swap that can't be queued at once (two      complete before it waits only on jobs whose packets
wait, or a root configuration while another have all been taken and holds its root or key;
waits, or a key load while another waits)   otherwise it is taken and dropped with its root or
                                            key beat, has no effect, and a refusal names it
=========================================== =====================================================

A slot's node fetches are sent in the order of their jobs' headers.

A refusal is a verdict message (``m_axis_tuser`` 0) with bit 53 set and the
pass bit zero. No slot release follows it. Other verdicts keep bit 53 zero.

===== ======================================================================
bits  field of a refusal
===== ======================================================================
61:57 slot of a refused job, zero for a command
56:55 job kind of a refused job, 3 for a configuration or command
53    1
11:0  leaf or pair index of a refused job
8     1 for a configuration, 0 for a command (refused commands only)
7:0   header bits 7:0 of a refused configuration or command
===== ======================================================================

One word of the egress FIFO stays reserved for a refusal, so a refusal never
waits for room. A command, and a header that is refused, is taken only while
that word is reserved and no other command or refusal is on its way to the
controller. A command that can't be queued is judged 16 cycles after it
reaches the controller. A refusal enters the egress FIFO 6 to 14 cycles of
``clk`` after a refused header is taken at the pins, and 22 to 30 cycles
after the header of a refused command. Cycles in which the beat waits in the
ingress, behind a held beat or for an earlier command or refusal, come on
top.

A fabric that keeps the rules gets no refusal and no FAIL of this kind, and
every other outcome in this note is the same for it in both releases.

Resets and scan
~~~~~~~~~~~~~~~

================= ============================================================
reset             effect added by the keyed revision
================= ============================================================
rst_n alone       Both key slots are cleared, slot 0 becomes current and the
                  root's bit is cleared. Every other register that a key
                  passed through is cleared or overwritten before
                  ``s_axis_tready`` rises, because the 256-cycle
                  initialization also runs one node with the zero key on
                  each engine. The keys must then be loaded again.
crst_n alone      No change to keys or epoch bits.
================= ============================================================

The minimum reset lengths are those of the base. Scan shift reads all flops
on the chains. No key and no state derived from a key is on ``scan_out``
once ``s_axis_tready`` has risen after ``rst_n``, until the next key load.

Lane transfers
~~~~~~~~~~~~~~

The lane reads ``job_epoch``, ``job_level`` and ``job_index`` with a node
transfer and adds one transfer.

==== ============ ============================================================
kind name         action in the keyed revision
==== ============ ============================================================
6    node         own digest becomes the keyed node digest of the left and
                  right operands with key slot ``job_epoch``, level
                  ``job_level`` and index ``job_index``; the result leaves at
                  t + 134 as in the base
2    key load     with ``job_engine`` 7: key slot ``job_epoch`` takes
                  ``job_data``; the other fields are zero; no result
==== ============ ============================================================

Timing rules for the key load:

- The slot holds the new value from t + 2, so a node at t + 1 or later uses
  it.
- The rule on holds after a read of the held register does not apply to it.

After ``rst_n`` both key slots are zero. The top's initialization walk sends
one node to each engine with both operands from ``job_data`` (zero),
``job_epoch`` 0, ``job_level`` 0, ``job_index`` 0 and ``job_tag`` 7, so its
result has ``res_tag`` ``0111``, which the base never produces.

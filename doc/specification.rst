Tiller-ITE specification
========================

Tiller-ITE is the block-integrity engine of the storage DPU. It checks every
4 KiB block that the block cache pulls from untrusted DRAM against a binary
SHA-256 hash tree, and updates the tree when dirty blocks are written back.
It is built in ASAP7 at 900 MHz as four identical lane partitions
(``tiller_lane``, instances ``u_lane0`` to ``u_lane3``) under one top level
(``tiller_top``). What is seen at the ports is in the interface note
(Tiller-ITE interface). This note is the plan: how the block is built, how
it is clocked and reset, and how it is laid out.

The round engine follows the iterative design of the reference paper on an
iterative SHA-256 hardware implementation (one round per cycle, 65 cycles a
block). Its message-schedule equation misprints one term, so we use FIPS
180-4: W(t) = σ1(W(t-2)) + W(t-7) + σ0(W(t-15)) + W(t-16).

Units
-----

===== ================== =======================================================
level unit               contents
===== ================== =======================================================
top   ingress parser     ``s_axis_`` interface, packet decode, depth register
top   dispatcher         slot scoreboard, chunk sequencing, job bus to the four
                         lanes (one registered copy a lane), result-slot
                         reservation
top   ordering           32-entry in-flight table, walk sequencing, verdicts,
      controller         egress room
top   node cache         four 256x256 macros (``pin_left``, ``pin_right``,
                         ``way_left``, ``way_right``) and the 256x64 tag array
top   egress             64x64 two-clock FIFO, pointer crossing, ``m_axis_``
                         on ``cclk``
lane  staging            two 64x64 1R1W macros, 128 bits a cycle each way
lane  round engines      ENGINES iterative SHA-256 engines
lane  result port        ``res_`` register on the east edge
===== ================== =======================================================

Data flow
---------

Block data enters on the west edge, goes to a lane's staging and is hashed
there. Every digest that the node cache needs leaves a lane on its east port,
either computed (a node job) or passed through (a pass job). The top has no
west-to-east bus of its own. Data from the node cache goes back to the lanes
as ``job_data`` over the 256-bit sibling bus, east to west.

The dispatcher issues every job-bus transfer, and every transfer has a fixed
length, so it knows when each engine is free and when each result will leave
a lane. It reserves a result slot for every transfer that makes a result, so
that results of all four lanes reach the ordering controller at least
``RESULT_SPACING`` (8) cycles apart. The controller then handles one result
at a time, with no queue and no back-pressure on ``res_``.

Leaf hashing
~~~~~~~~~~~~

A chunk is 64 bytes, two ingress beats. Each engine owns two chunk entries of
the data staging. The dispatcher writes a beat with a stage-data transfer,
loads a staged chunk into the engine's block buffer with four loads while the
previous block is compressed, and starts the block with a block transfer the
cycle the engine becomes free. So a leaf takes 65 blocks of 65 cycles, and
the engine is never idle between blocks of one leaf. The 65th block is the
constant padding block. The leaf digest stays in the engine.

Walk steps
~~~~~~~~~~

Every later step of a job is a request from the controller to the
dispatcher, which turns it into one transfer. A step is issued only when the
in-flight rules below let it, and when egress room for every message that its
result can produce has been reserved. The result is then handled as soon as
it arrives and never waits.

========================== ===================================================
step                       transfers and result
========================== ===================================================
verify compare, level D    pass of the own digest; the leaf digest is looked
                           up at level D
verify compare, level L    node of own and staged sibling D - L - 1 (echoed
                           when the pair at L + 1 was installed); the node at
                           level L is looked up
update old leaf            swap (own holds the old leaf digest), then pass of
                           the own digest
update old path, level L   node of own and staged sibling; compared at L
update new leaf            swap, then pass of the own digest; written at D
update new path, level L   node of own and the staged sibling (L >= 8) or the
                           pinned sibling read at issue (L < 8); written at L
pin fill check             node of staged entry 0 and held, compared with node
                           p
pin fill children          after a passing check, a pass of held and then of
                           staged entry 0, written into pair p
========================== ===================================================

The operand order of a node follows the position of the path node: when the
path node at level L + 1 is a left child, own is the left operand.

A verify installs a pending line for each level that missed: the line's tag
and the computed node are written when the miss is found, and the sibling
half when the echo returns. The in-flight entry records, for each level, that
a line was installed and in which way, so that the verdict can validate or
drop exactly those lines.

In-flight table
~~~~~~~~~~~~~~~

The table has one entry a slot (32, of which 4 x ENGINES are used). An entry
is made when the dispatcher admits a job and freed when the job releases its
slot. It holds the job's kind, an anchor index, its write range, a reader
flag and its walk state. Age is kept in a 32 x 32 matrix, so that "earlier"
is one bit per pair of entries.

- The anchor is a leaf index: the job's leaf for a verify or update, and the
  first leaf under pair p for a pin fill, ``(p << (D - Lp + 1)) - 2^D``,
  where Lp is the level of p's children. Two jobs touch the same pair at
  level L when their anchors agree above bit ``D - L``.
- The write range is the levels that the job has still to write: 0 to D for
  an update until its first write, then shrinking from the top after each
  write; Lp - 1 to Lp for a pin fill until it finishes; empty for a verify.
  An update keeps a written level of 8 or less in its range until its next
  step has issued, because that step reads the pinned sibling there. A pin
  fill keeps Lp - 1 because its check reads node p there.
- The reader flag is set for a verify until it has finished, and for an
  update until its old-path check has finished. It covers levels 8 to D.

A step of job J at level L, on pair P, is held while an earlier entry K
touches P at level L and:

1. K has still to write level L (any step of J), or
2. the step writes P, L is 8 or more, and K's reader flag is set.

Each of a pin fill's two steps is at level Lp - 1 on the pair that holds
node p (the root for p = 1) and at level Lp on pair p, and is held if either
is held. Its pair is made invalid when the check's digest returns, not at
admission, and its children are written only after a passing check, so
that a child that DRAM got wrong never reaches the pair.

A configuration or flush waits until no entry admitted before it remains.
While it waits or runs, the steps of later entries are held. Because an
earlier job's write range and reader flag only shrink, a step that is clear at
issue stays clear until its result has been handled, so the rules are checked
once, at issue, against all 32 entries in one cycle.

These rules give every pair the order of admission: reads after earlier
writes, writes after earlier writes and after earlier readers. The Murphi
models (Protocol models) check this with collisions at the smallest size.
Their first runs, on the rules as first written, found the pin-fill and
pinned-sibling cases that the two paragraphs above now cover.

Node cache
~~~~~~~~~~

Pinned pair p (1 to 255) sits at address p of ``pin_left`` (left child) and
``pin_right`` (right child); the root sits at address 0 of ``pin_left``.
A cache line is one sibling pair of levels 9 to D: pair p maps to set
``p mod 128``, way w, and lives at address ``w * 128 + set`` of ``way_left``
and ``way_right``. The tag is ``p >> 7``, which with the set gives p and its
level. The tag array holds, for each set, both ways' tag, valid, pending and
owner slot and the set's LRU bit, and for each pinned pair its valid bit and
a dirty bit for each node. It is cleared by a 256-cycle initialization walk
after ``rst_n`` and after a configuration, with ``s_axis_tready`` low.

An install takes an invalid way if there is one, else the LRU way if it is
valid and not pending, else the other way if it is valid and not pending,
else nothing. A pair that is present, valid or pending, is not installed
again.

Egress
~~~~~~

The controller writes formatted 64-bit words into the FIFO, 64 words of one
fakeregfile_64x64 with ``wclk`` on ``clk`` and ``rclk`` on ``cclk``. The
first word of a message carries its kind, so the read side derives
``m_axis_tuser`` and ``m_axis_tlast`` from it and the FIFO holds data only.

- The write side commits its pointer when a message's last word is written.
  The read side commits its pointer when the last word of a message is taken.
  A reset of one side returns that side's working pointer to its committed
  one. The committed pointers are cleared only when the read side has seen
  both resets active for 9 cycles of ``cclk`` in a row. It then holds a
  clear request until the write side acknowledges it, so both sides clear
  together, and neither reads the other's pointer while it jumps to zero.
  Pin resets that never overlap look like an overlap of at most 6 cycles
  there, and an overlap of 16 cycles of each clock like one of at least 12.
- Each side publishes its committed pointer in Gray code through a two-flop
  synchronizer. The published value steps one code at a time towards the
  committed pointer, one step a cycle, so the other clock can only ever
  sample a neighbouring value. The stepping runs on through a reset of its
  own domain.
- Egress room is 64 words less the words written and not yet freed, less the
  words reserved. The controller reserves before a step and returns what the
  result did not use. A passing pin-fill check keeps its two words for the
  verdict and release that follow its children.

Clocks, resets and modes
------------------------

===== ====== ========== ============================================
clock port   period     domain
===== ====== ========== ============================================
core  clk    1.111 ns   everything except the egress read side
cache cclk   1.000 ns   egress FIFO read side and ``m_axis_``
shift both   10 ns      mode shift
===== ====== ========== ============================================

- Each raw reset is sampled by a two-flop synchronizer in its own clock, so
  its assertion and its release both happen on clock edges and are timed to
  every flop. Flops use synchronous reset, because ASAP7 has no scan flop
  with asynchronous reset. The lane's ``rst_n`` is the top's synchronized
  core reset, registered once more at the top.
- The FIFO read side also synchronizes the core reset, to decide when both
  resets are active. The clear request and its acknowledgement cross
  through two-flop synchronizers.
- Modes are ``func`` (``scan_en`` low by case analysis) and ``shift`` (both
  clocks at 10 ns, ``scan_en`` timed). Flops are swapped to scan flops after
  the floorplan and stitched by location after the first global placement.
  Each level has eight chains; the top's chains run through ``u_lane0`` to
  ``u_lane3`` and then through the top's own flops.
- Clock gates are ICGx1 cells behind the ``tiller_clock_gate`` wrapper, with
  SE on ``scan_en``. Each engine's state is gated by its own gate.
- The crossings are the Gray pointers, the core reset sensed by the FIFO
  read side, the FIFO clear handshake and the raw resets. Each is bounded by a set_max_delay of 1.0 ns.

Ports and budgets
-----------------

Lane ports are registered on both sides. ``job_`` inputs arrive by 0.60 ns
after the clock at the lane pin, and ``res_`` outputs leave their register
and reach the pin within 0.25 ns. ``s_axis_`` inputs and ``s_axis_tready``
have 500 ps against ``clk``, and ``m_axis_`` has 550 ps against ``cclk``.
Scan ports have 3 ns in mode shift.

Floorplan
---------

- Lane: 156.492 x 79.380 um, frozen at RTL freeze, long side east-west.
  The staging macros sit near the west end with their pins facing east, the
  north one at the west edge and the south one at least 12 um further east,
  so that every north-south cut keeps about 30 um open for the job bus. Job
  pins are on that open span. The three engines sit in a row of regions
  east of the staging, each kept compact by its region, because the
  rotations scatter each state word across its engine. The result register is at the east edge, with the
  ``res_`` pins east and ``clk`` west. Signals use M1 to M5, and the supply
  reaches up to M5.
- Top: the four lanes in one column, with channels of at most 12 um. Ingress
  and dispatcher sit in a narrow region west of the column. East of it, the
  four node-cache macros stand in one column with their pins facing west,
  then the ordering controller, the tag array and the FIFO at the east edge.
  ``clk`` and ``s_axis_`` are on the west edge, ``cclk`` and ``m_axis_`` on
  the east edge. The sibling bus runs east-west on M6 over the lanes, with
  repeaters only in the west and east regions. Channels carry wires only.
  The supply is on M8 and M9, strapped to each lane's M5 pins. An M8 pair
  (VSS below, VDD above) passes over the middle of every lane, at a quarter
  of the lane pitch, and the M9 straps stand at 10 um. The M5 straps of both
  levels are 0.312 um wide, so that the via stacks, which the deck limits
  to seven rows of cuts, have four columns.

RTL freeze
----------

The RTL of the base revision is frozen as it stands in commit ``92b1dd6``
("Hold a configuration's root until the controller has queued it"). From
here on an RTL change needs a reason from a report, a review or a failing
test, and the runs that show it.

We derived each outline from the synthesized base netlist and froze it with
its pins:

======== ====================== ============ ===============================
level    die                    area         basis
======== ====================== ============ ===============================
lane     156.492 x 79.380 um    12,422 um2   synthesized cells and staging
                                             macros at 43.9% of the core,
                                             aspect 0.5
top      274.806 x 360.450 um   99,054 um2   its columns: west region
                                             20 um, lane column, node-cache
                                             column, ordering region 28 um,
                                             tag array and FIFO
======== ====================== ============ ===============================

- The keyed revision adds about 7% to the lane's cell area, mostly in the
  key slots and their start-key select, which takes the lane from 43.9%
  to 46.8% of the same core at synthesis, below the keyed target of 48%
  within 1 point (section Size). It adds no lane
  pin, because the job bus already carries ``job_epoch``, ``job_level`` and
  ``job_index``.
- At the top the keyed revision uses the command and configuration codes
  that the interface note reserves for it, so the top's ports stay too.
- The flow holds the outlines at ``LANE_DIE_SIZE`` and ``TOP_DIE_SIZE``.
  The pins of both levels are recorded in ``flow/lane/frozen_pins.txt`` and
  ``flow/top/frozen_pins.txt`` (written by ``make lane-pin-record`` and
  ``make top-pin-record`` from the placed blocks of the frozen RTL). The
  pin scripts place every pin from its record, and the floorplan checks
  fail on any pin that differs from it.

Budgets
-------

- Round loop at SS: 0.64 to 0.79 ns in LVT, including setup, against
  1.111 ns less 35 ps of uncertainty and a 5% derate.
- Lane result to the ordering controller about 0.55 ns; sibling bus about
  0.65 ns; ``m_axis_`` from the FIFO macro about 0.33 ns against about
  0.41 ns.
- Static IR drop: 1.5% in each lane and 1.5% at the top.
- SLVT at most 28% of the cells of each level.
- Node latency 134 cycles from a lane's west pins to its east pins: one
  input register, two cycles to load the message, 130 compression cycles and
  the output register.

Internal interfaces
-------------------

All of these are on ``clk`` and synchronous. A valid/ready pair transfers
in a cycle in which both are high.

Dispatcher to ordering controller:

==================== ====== ==================================================
signal               width  function
==================== ====== ==================================================
admit_valid/ready    1      a job is admitted (its header, once its slot is
                            free); the admission order is the job order
admit_slot           5
admit_kind           2      KIND_VERIFY, KIND_UPDATE, KIND_PIN_FILL
admit_index          12     leaf index, or pair index for a pin fill
command_valid/ready  1      a flush or a root configuration, in ingress order
                            with the admissions
command_kind         2      1 flush, 2 root configuration
command_depth        4      new D, for a root configuration
inputs_done_valid    1      pulse: the job in slot ``inputs_done_slot`` has
                            all its inputs in the engine and the engine is
                            idle (verify: leaf done; update: leaf done and
                            old digest held; pin fill: left staged in entry
                            0, right held)
inputs_done_slot     5
sibling_ready        128    bit ``4 * slot + k``: sibling entry k of the slot
                            has been written for its current job and may be
                            read
==================== ====== ==================================================

The root digest of a configuration reaches the controller as a pass result
with tag ``TAG_ROOT`` (7) on any lane, after the command. The controller
holds it until the configuration runs and then writes it to the root, so an
earlier update's root write cannot replace it.

Ordering controller to dispatcher:

==================== ====== ==================================================
request_valid/ready  1      one lane transfer for a slot; the dispatcher
                            presents requests to the lanes in the order it
                            takes them
request_slot         5
request_kind         3      JOB_SWAP, JOB_NODE or JOB_PASS
request_left/right   2 + 2  operand sources (pass: left only)
request_entry        2      staged entry
request_echo         1
request_tag          3      returned in res_tag[2:0]
request_epoch        1      keyed revision, zero here
request_level        4      keyed revision: level of the node computed
request_index        12     keyed revision: index within its level
request_data         256    job_data (pinned sibling), the sibling bus
release_valid        1      pulse: the slot's job has finished and its
                            release message has been written
release_slot         5
init_busy            1      the initialization walk runs: hold
                            ``s_axis_tready`` low
depth                4      the D that the controller uses
==================== ====== ==================================================

The dispatcher takes a request only when it can present it to the lane in
the next cycle with its result slots reserved, so that a taken request
never waits inside the dispatcher.

Lanes to ordering controller: the four ``res_`` ports, each registered once
at the top's east side. At most one is valid in a cycle, and two results are
at least ``RESULT_SPACING`` cycles apart. The slot of a result is
``lane * ENGINES + res_engine``.

Ordering controller to egress:

==================== ====== ==================================================
write_valid          1      write one word into the FIFO (room was reserved)
write_data           64
write_last           1      last word of a message: commits the write pointer
room                 7      words free as the write side sees them: 64 less
                            the words written and not yet read out
==================== ====== ==================================================

Result tags (``request_tag`` and ``res_tag[2:0]``): 0 leaf compare, 1 node
compare, 2 sibling echo, 3 old path, 4 new path, 5 pin check, 6 pin right,
7 root. ``res_tag[3]`` tells a passed-through word from a computed digest.

Keyed revision
--------------

The keyed revision is the final RTL drop. It keys every node digest with a
secret chaining value and binds each node to its place in the tree. Leaves
stay standard SHA-256 from the standard initial value. The outline, pins,
clocks, modes, scan chains, budgets and the node latency of 134 cycles stay
as in the base. What is seen at the ports is in the interface note
(Tiller-ITE interface, section Keyed revision).

The base RTL, constraints and scripts stay as they are, so that make still
rebuilds the base databases. The keyed RTL and test changes stand as patches
under ``eco/``, which make applies to a copy under ``build/``. The keyed lane
is synthesized from that copy and placed and routed inside the base lane's
frozen floorplan, because the same floorplan scripts apply the frozen
outline, the pin records, the macro places, the regions and the grid to the
keyed netlist. The keyed top is built the same way on the base top's
floorplan, with the keyed lane's views. Each keyed level has its own sign-off
configuration, with the locked limits of its base level, a ``[frozen]`` table
against the base's final layout (pins, pin order, outline) and the keyed
bench.

Node digest
~~~~~~~~~~~

A node digest is still two compressions. With C(H, M) the SHA-256
compression of FIPS 180-4 (64 rounds and the feed-forward), a node is::

    C(C(K[e], left || right), P(level, index))

where K[e] is the 256-bit value of key slot e, e is the node's epoch bit,
left and right are the child digests, and P is the padding block below. The
key takes the place of the standard initial value both as the start state
and in the feed-forward of the first compression. The level is 0 for the
root and at most D - 1. The index counts the nodes of a level from 0 at the
left, so node n at level L has index n - 2^L.

A key is carried like a digest. Its word 0, which stands where H0 of the
initial value (``6a09e667``) stands, is bits 255:224, and word 7 is bits
31:0.

The padding block, word by word, with W0 first and each word big-endian as
SHA-256 reads it:

=========== ============== ====================================================
word        value          content
=========== ============== ====================================================
W0          ``80000000``   padding marker
W1 to W13   ``00000000``
W14         level and      bits 19:16 level, bits 11:0 index, all other bits
            index          zero (level 11, index 5 gives ``000b0005``)
W15         ``00000200``   512, the length of left || right in bits
=========== ============== ====================================================

Only W14 differs from the base's node padding block, where it is zero. So a
key equal to the standard initial value gives the base digest for the root
(level 0, index 0), which the reference model can use as a check. Two check
values, each digest written H0 first:

================================ ============ ============ ====================================================================
key                              children     level, index node
================================ ============ ============ ====================================================================
all zero                         all zero     0, 0         ``2048277cf8899e4b5f32d2159b00c22ab55c45ed64d1ebf3f25b77f116a80e08``
bytes ``00`` to ``1f`` in order  all zero     11, 5        ``09bc51032f2f33a8614a68e3ee743c6afa5eabfd5eb3dd5d4091f0a75aa4fd34``
================================ ============ ============ ====================================================================

Key slots and epoch bits
~~~~~~~~~~~~~~~~~~~~~~~~

- Each lane holds two 256-bit key slots, 0 and 1, in its west region next to
  the job-bus register. The four lanes always hold the same values.
- The ordering controller holds the current slot in ``current_slot``.
  ``rst_n`` clears both key slots and makes slot 0 current. The epoch swap
  command makes the other slot current.
- Each internal node has an epoch bit, the slot that its digest was computed
  with. The fabric keeps the bit beside the node in DRAM.
- A node's bit enters the block only with the job that recomputes that node,
  so the job's own compare covers it and a wrong bit fails the job that
  carried it. New nodes that an update writes take the current slot.

Epoch bits that come in:

=============================== ============ ==================================
packet                          header bits  epoch bit of
=============================== ============ ==================================
verify                          19:16        bit 8 + L: the path node at level
                                             L, for L = 8 to D - 1
update                          19:16        bit 8 + L: the old path node at
                                             level L, for L = 8 to D - 1
pin fill of pair p              16           node p, for p = 2 to 255 (not
                                             read for p = 1)
configuration, select 0         16           the root
=============================== ============ ==================================

Bits for levels of D or more must be zero and are not read. A verify reads
only the bits of the levels that it computes, from D - 1 up to the level of
its compare.

The key of each node step is chosen by the bit of the node that it
computes, sent on ``job_epoch``:

=============================== ===============================================
step                            ``job_epoch``
=============================== ===============================================
verify compare, level L < D     header bit 8 + L
update old path, level L < D    header bit 8 + L
update new path, any level      ``current_slot``
pin check of pair p >= 2        pin-fill header bit 16
pin check of pair 1             ``root_epoch``
walk node after ``rst_n``       0
=============================== ===============================================

Epoch bits that go out, in bit 52 of the first word of a node write-back:

=============================== ===============================================
write-back                      bit 52
=============================== ===============================================
update, levels 9 to D - 1       ``current_slot``
update, level D (the new leaf)  0
flush, pinned node              the bit stored with its dirty bit
flush, root                     ``root_epoch``
=============================== ===============================================

The block stores an epoch bit only for a node that it wrote itself and
still has to write out, and never one that no compare covered:

- ``root_epoch`` is a flop in the controller. A root configuration sets it
  from its header when the configuration runs, an update's root write sets
  it to ``current_slot``, and ``rst_n`` clears it. The configuration's bit
  is covered by the pin check of pair 1, without which no verify can pass.
- A dirty pinned node keeps its bit beside its dirty bit in the pinned state
  word of the tag array: bit 6 (left) and bit 7 (right) for pair p < 128,
  bit 8 and bit 9 for p >= 128. An update writes ``current_slot`` there when
  it sets the dirty bit. The flush reads it for the write-back and clears it
  with the dirty bit. The flush's state read widens from bits 5:0 of the word
  to bits 9:0.
- Cache lines and clean pinned nodes hold no epoch bit. Node fetches carry
  none, because the block never recomputes a sibling.

Because a swap waits for the jobs admitted before it, an update uses one
slot for all of its new nodes, and a dirty pinned node keeps the slot that
its update used even after later swaps.

Key loads and the epoch swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A key arrives in a configuration packet of two beats. The header has
register select 1 (slot 0) or 2 (slot 1) in bits 7:4, and the second beat
carries the key. It goes through the block in these steps:

1. The ingress decodes the header as a key-load command for the slot and the
   next beat as a key beat. The key beat loads no lane's ``job_data`` copy.
2. The dispatcher passes the command to the controller in order with the
   admissions. It parks the key beat in its key register (``key_data``,
   ``key_slot``, ``key_valid``) once the controller has queued the command,
   as it does for a root. The register holds one key.
3. The controller queues the key load like a flush, but one key load at a
   time, as it queues one root configuration: a later key load waits in the
   command staging until the earlier one has completed (release 1.0 queued
   it and held its key beat in the ingress). It runs once no entry admitted
   before it remains and the key is parked. While it waits or runs, the
   steps of later entries are held.
4. It then sends one key request. The dispatcher takes it at once and, in
   the next cycle, presents a key-load transfer on all four job buses
   together: ``job_kind`` 2 (hold) with ``job_engine`` 7, ``job_epoch`` the
   slot, ``job_data`` the key, and the other fields zero.
5. Each lane writes the slot from its job register at the end of cycle
   t + 1, t being the cycle of the transfer at the lane pins. A node that
   follows on that lane starts at t + 3 or later and reads the new value.
6. The load completes when the dispatcher takes the request, and later
   steps may issue from the next cycle. In the cycle after the transfer the
   dispatcher clears its key register and loads zero into the four
   ``job_data`` copies, except a copy that another transfer loads then.

The base does not issue ``job_engine`` 7, since ENGINES is 3, and the base
lane ignores such a transfer, so the key load changes no lane pin.

Either slot can be loaded, the current one too. Because a load waits for
earlier jobs, no job in flight sees its key change. Leaf hashing and block
beats of later jobs go on while a load waits, since only steps are held.

The epoch swap is command 2. It is queued the same way, runs once no entry
admitted before it remains, toggles ``current_slot`` and completes in that
cycle. It changes nothing in the lanes. Key loads, swaps, flushes and
configurations keep ingress order, with at most two queued at a time as in
the base.

Engines
~~~~~~~

- The lane carries ``job_epoch``, ``job_level`` and ``job_index`` through its
  job register and operand stage with the other fields of a transfer.
- The key slots (``u_key_slots``) select the start key once for the lane,
  by the operand stage's epoch bit of the node that starts (t + 2), and
  drive it to the three engines on one 256-bit bus (``start_key``). The bus
  is zero in a cycle without a node start. Only one node can start in a lane
  in a cycle, since one transfer a cycle comes through the operand stage.
- At a node's start the engine loads ``node_level`` and ``node_index`` and
  holds them for both blocks, until the node's result.
- The start key replaces the constant ``INITIAL_HASH`` at the chaining-value
  select (``chain_value``, the non-round input of the state register) and
  at the round-0 h term of the precomputed h + K + W (``start_h``). It is
  also written into ``own`` at the start, and the first block's
  feed-forward takes its base from ``own`` (``chain_base``), as a leaf's
  later blocks do. Nothing reads the old ``own`` after the start cycle,
  because the node's operands are taken into the message in that cycle and
  the next job that reads ``own`` comes after the node's result. The round
  path into the state register is unchanged, and no register is added to
  the round loop or to the engine (DR-16).
- At the start of the second block W14 of the padding block is formed from
  ``node_level`` and ``node_index``. The leaf padding block is unchanged.
- The paths from the key slots and the operand stage's epoch bit through the
  start-key select into ``state``, ``own`` and ``h_k_w`` are single-cycle
  paths with the whole period, timed as such. A node reads its slot only in
  its start cycle.
- The first version of this design selected the key in each engine, which
  kept both slots on 512 nets over the engines and 768 selects in them, and
  did not route (run keyed_lane_route_1).

A node still leaves the east port 134 cycles after its transfer.

Reset, initialization and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No register that a key passes through keeps it after ``rst_n``. Each is
either cleared by ``rst_n`` or overwritten right after use:

========== ================================ ================================= ==================================
unit       register                         holds a key                       after ``rst_n``
========== ================================ ================================= ==================================
ingress    ``head_data``, ``skid_data``     from the key beat to the next     cleared by ``rst_n``
                                            beat
ingress    ``beat_data``                    until the next decoded beat       cleared by ``rst_n``
dispatcher ``key_data``                     until the broadcast               cleared by ``rst_n``, and in the
                                                                              cycle after the broadcast
dispatcher ``job_data``, one copy a lane    in the cycle of the key transfer  cleared by ``rst_n``, and loaded
                                                                              with zero in the cycle after
lane       ``request_data``                 cycle t + 1                       loads the pins every cycle, so it
                                                                              follows the copy
lane       ``operand_data``                 cycle t + 2                       loads ``request_data`` every cycle
lane       key slots 0 and 1                until the next load of the slot   cleared by ``rst_n``
lane       ``start_key`` (a bus)            only in a node's start cycle      zero without a node start
engine     ``own``                          the raw key from a node's start   overwritten by the walk node
                                            to the end of its first block
engine     ``state``, ``h_k_w``             key-derived values during a node  overwritten by the walk node
lane       pass-through register            may copy ``own`` while a held     follows its inputs after the
                                            field names it                    walk
========== ================================ ================================= ==================================

The key-load transfer has both operand sources 0, so the loaded key does not
reach the pass-through register. The pass-through register can copy ``own``
while a node's first block runs, but it reaches ``res_`` only with a pass
result, which never comes from an engine in that state. Keys do not enter a macro, and no
egress message, status or result carries them.

The initialization walk after each ``rst_n`` (256 cycles, with
``s_axis_tready`` low, as in the base) also runs one node on each engine.
The controller sends 12 node requests, one for each slot, with both operands
from ``job_data``, which it drives with zero, ``job_epoch`` 0 (the cleared
slot), level 0, index 0 and tag 7. The dispatcher spaces them like other
nodes, so all results are back within about 230 cycles of the reset. The
controller drops a computed result with tag 7, which the base never
produces, and still takes a passed-through result with tag 7 as a root. Each engine's state, ``h_k_w`` and ``own`` then hold values
derived from the zero key only (its ``own`` becomes the first check value
above). The walk that follows a root configuration runs no such nodes.

Scan shift reads all flops on the chains, the key slots and the registers
above included. It can read no key once ``s_axis_tready`` has risen after a
reset, until the next key load. The macros are not on the chains. A scan
shift leaves the functional state undefined, so ``rst_n`` must follow it.

Retiring a slot
~~~~~~~~~~~~~~~

A slot may be reloaded only when no node of the tree uses it. The block
can't see DRAM, so this is a rule on the fabric, which knows each node's
bit. At D = 12, to retire slot s after a swap has made the other slot
current, all internal nodes must have been rewritten under the other slot.
The fabric does this as follows:

1. For each level-11 node whose path to the root still holds a node with
   bit s, it sends an update of one of the node's two leaves with the leaf's
   present data (new block equal to the old one). The update rewrites the
   path from level 11 to the root under the current slot and sends
   write-backs with the new bits for levels 9 to 11. This takes at most
   2,048 updates, and fewer when traffic has already rewritten some paths
   since the swap.
2. It sends a flush, so that the DRAM copies of the pinned nodes and the
   root carry their new bits.
3. When no node in DRAM has bit s, it may load slot s.

At other depths the same holds with the level-(D - 1) nodes, 2^(D - 1)
updates at most.

A fabric that breaks the rule gets FAIL verdicts, never a false PASS. A node
computed under the old value of slot s can no longer be recomputed, so any
job that recomputes one gets FAIL. A failing update writes nothing, and a
failing pin fill leaves its pair invalid. Digests already held on chip stay
correct, and jobs that compare before reaching such a node are not affected.
Loading the old value into slot s again restores the tree.

Stream breaches
~~~~~~~~~~~~~~~

Release 1.1 decides at once every beat that breaks a slot rule or a command
rule (Tiller-ITE interface, section Stream breaches), because a held beat
can stand in front of the very packet that its wait needs (Tiller-ITE
design review, rows CR-2 to CR-2g). The change lies in the dispatcher and
the controller's command block. The lanes, the pins, the clock and the node
latency are those of release 1.0.

Each slot of the dispatcher counts the block beats of its waiting job. A
fifth one, a pin-fill digest or the old leaf digest of the waiting job, or
a node fetch that the current job does not want, marks the waiting job
spoiled. Its beats are dropped from then on, and at the release it takes
the slot without an admission and asks the controller for its FAIL verdict
and slot release. The controller's command block sends both words from
room reserved for them and returns the release to the dispatcher like any
other. The staged data entries of a spoiled job are cleared at the release,
and its node fetch, if it had not begun, is added to the fetches owed to
the slot (now up to seven). A header for a slot that holds two jobs is
dropped with its packet, spoils the waiting job and is refused.

The dispatcher also sends the controller, a flag a slot, whether the
slot's current job still waits for beats of its packet or of its node fetch.
A command that can't be queued is judged 16 cycles after staging, when the
flags of every beat taken before it have arrived. It stays staged if each
command that must complete first (the head of a full queue, or everything
up to the queued root configuration or key load) waits only on entries
whose flags are clear and holds its root or key, or is already running.
Otherwise it is dropped and refused, and the dispatcher drops its root or
key beat.

The command block keeps one egress word reserved for a refusal, and
``command_ready`` is high only while it is. The dispatcher takes a command,
or refuses a header, only while nothing else that may be refused is on its
way, with a pause of four cycles after each, so one word always suffices.
A refusal takes free cycles of the egress port and never splits a flush's
write-back.

The synthesis of the 1.1 top gave 35,642 cells and 7,610 registers, against
33,438 and 7,261 in release 1.0, and 275 um2 more of cells, inside the
frozen outline (run release_1_1).

Internal interface changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ====== ==============================================
signal                     width  change in the keyed revision
========================== ====== ==============================================
admit_epoch                4      new: header bits 19:16 of a verify or update,
                                  or bit 16 of a pin fill in bit 0; kept with
                                  the waiting header and in the in-flight entry
command_kind               3      widened: 1 flush, 2 root configuration, 3 key
                                  load, 4 epoch swap
command_slot               1      new: the slot of a key load
command_epoch              1      new: the root's bit of a root configuration
key_parked                 1      new, dispatcher to controller: the key
                                  register holds the key of the oldest key load
request_key                1      new: the request is the key broadcast; the
                                  dispatcher takes it in the cycle it is valid
request_epoch              1      now driven, as in the key-select table above
request_level              4      now read by the lanes
request_index              12     now read by the lanes
slot_owes                  32     new in release 1.1, dispatcher to controller:
                                  the slot's current job waits for beats
refuse_valid, _slot,       1, 5,  new in release 1.1: a header that the
_kind, _index              2, 12  dispatcher refused
fail_valid, _slot, _kind,  1, 5,  new in release 1.1: a spoiled job whose FAIL
_index                     2, 12  verdict and release are due
refuse_idle                1      new in release 1.1, controller to dispatcher:
                                  the refusal word is reserved and nothing that
                                  may be refused is staged or pending
fail_idle                  1      new in release 1.1: the controller takes the
                                  next spoiled job
command_refused,           1, 1   new in release 1.1: the staged command was
refused_data                      refused, and it had a root or key beat;
                                  refused_data also goes to the ingress, which
                                  puts back the depth that it held before that
                                  configuration's header
========================== ====== ==============================================

Size
~~~~

We estimated the additions from the library's cell areas, with unscanned
flops (0.2916 um2) as synthesis gives them, and measured against the frozen
lane as at freeze (33,272 cells, 4,759 um2 of cells, 5,227 um2 with the
staging macros, 43.9% of the 11,917.5 um2 core):

================================ ====== ====== ===============================================
item                             cells  um2    content
================================ ====== ====== ===============================================
key slots                        770    172    512 flops, a clear shared by both slots, one
                                               clock gate a slot
key select                       256    34     one start-key select for the lane, in the
                                               key slots
start value                      0      72     wider gates in place of constant ones at
                                               ``chain_value``, ``start_h`` and the write of
                                               ``own``
engine node registers            96     21     ``node_level`` and ``node_index``, 16 flops an
                                               engine, with enables
padding word W14                 48     4
job register and operand stage   34     10     epoch, level and index
key-load decode                  10     1
total                            1,214  314    6.6% of the lane's cell area
================================ ====== ====== ===============================================

The table is an estimate from cell areas. The flow's synthesis of the
keyed lane (``make keyed-lane-synth``) gave 34,958 cells and 5,571.8 um2
with the staging macros, 46.8% of the frozen core.

The outline was set for the keyed lane to fill near 48% of its core at
synthesis. We hold it to 48% within 1 point, in the floorplan check and in
the utilization check at sign-off alike. At 46.8% the keyed lane misses
that target by 0.2 points below its lower edge. The lane is frozen and no
cell is added to reach a size, so the miss stands in the pending list.

The top grows by about 300 um2 of its own cells, mostly the clears of the
ingress and ``job_data`` registers, the key register and the header epoch
bits, inside its frozen outline.

Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked by hand. The plan was changed for every one of them. The last
column names the test or run of this repository that covers the case. Test
names are tests of the top testbench (``+test=NAME``, where a run may chain
several) unless another bench or check is named.

First review
------------

+------+----------+-------------------------------+-----------------------------+-----------------------------+
| id   | severity | failing case                  | fix                         | covered by                  |
+======+==========+===============================+=============================+=============================+
| DR-1 | serious  | D = 12, leaf 0, with only the | The old-path check of an    | ``forged``: an update with  |
|      |          | level-12 and level-11 pairs   | update runs to level 8 and  | a forged sibling at each    |
|      |          | cached. The old-path check    | compares at every cached    | uncached level gives FAIL   |
|      |          | stopped at level 12 and the   | level. The new walk uses    | and leaves root and cache   |
|      |          | new walk hashed unchecked     | exactly the siblings that   | unchanged; an update after  |
|      |          | siblings into the root.       | the check covered.          | partial evictions.          |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-2 | serious  | No path carried pin-fill      | Pass jobs through a lane,   | ``pinfill``: all 255 pairs  |
|      |          | pairs, node-fetch siblings,   | marked in ``res_tag``.      | filled, then verifies that  |
|      |          | the old leaf digest or the    | Missed pairs become pending | hit at every pinned level;  |
|      |          | root from the west edge to    | lines, valid on PASS.       | miss install then hit.      |
|      |          | the node cache.               |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-3 | serious  | Verify of leaf 2, then update | Every job in flight has a   | Murphi models (Protocol     |
|      |          | of leaf 3 100 cycles later.   | table entry. A write waits  | models); ``race``: verify   |
|      |          | The verify compared at level  | while an earlier reader of  | then update in one subtree  |
|      |          | 8 before the update wrote it  | that pair has not finished. | at offsets of 0 to 600      |
|      |          | and installed a stale pair.   |                             | cycles. In ``race`` and     |
|      |          |                               |                             | ``config_pair`` every two   |
|      |          |                               |                             | slots meet in a verify and  |
|      |          |                               |                             | update of one pair, in both |
|      |          |                               |                             | orders.                     |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-4 | serious  | An update's walk keeps its    | Slot-release message. The   | ``mixed``: one update in    |
|      |          | engine about 1,250 cycles     | fabric sends at most two    | four jobs, with its         |
|      |          | past its verdict. The next    | chunks and no node fetch of | occupancy figures.          |
|      |          | job's chunks held             | a slot's next job before    |                             |
|      |          | ``s_axis_tready`` low.        | that release.               |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-5 | moderate | 16 x 4096 bytes per 4225      | Throughput stated as 16     | ``workload``: engine        |
|      |          | cycles is 13.96 GB/s, not     | compressions per 65 cycles  | occupancy and block bytes   |
|      |          | 14.2 GB/s.                    | of engine work.             | per cycle (goals).          |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-6 | serious  | ``m_axis_tready`` held low    | Egress room reserved before | ``backpressure``:           |
|      |          | while 16 update walks deliver | each step, returned when    | ``m_axis_tready`` low for   |
|      |          | results at fixed latency: 80  | the FIFO is read.           | 10,000 cycles under updates;|
|      |          | beats had no room.            |                             | every message once, in      |
|      |          |                               |                             | order.                      |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-7 | serious  | ``crst_n`` alone in mid-      | Write side publishes at a   | ``reset_core``,             |
|      |          | update dropped committed      | message's last word; read   | ``reset_cache``,            |
|      |          | write-backs; ``rst_n`` alone  | side commits at tlast and   | ``reset_both``: each reset  |
|      |          | dropped ``m_axis_tvalid``     | restarts the message in     | alone in mid-traffic, in    |
|      |          | without a handshake.          | progress.                   | each word of a transfer,    |
|      |          |                               |                             | and both together.          |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-8 | serious  | After power-up or a new root, | Valid, pending and dirty    | ``reset_both`` from a       |
|      |          | random or old tags matched.   | state cleared by a          | random start state;         |
|      |          |                               | 256-cycle initialization    | ``flush_root``: new root in |
|      |          |                               | walk with                   | mid-traffic, then a replay  |
|      |          |                               | ``s_axis_tready`` low.      | of an old block gives FAIL. |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-9 | serious  | Pair 2's check read node 2    | Pin fills are writers in    | ``pinfill``: pin fills back |
|      |          | before pair 1's pin fill      | the in-flight table.        | to back at full rate; an    |
|      |          | wrote it.                     |                             | update right after its      |
|      |          |                               |                             | level-8 pin fill at D = 9.  |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-10| serious  | Both staging macros at the    | Staggered macros, the south | Lane placement run record   |
|      |          | lane's west end left 6 um for | one at least 12 um east of  | (congestion and overflow);  |
|      |          | about 292 job-bus nets.       | the north one.              | floorplan check in CI.      |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-11| serious  | The top could not reach 44%   | 44% and 48% bind the lane   | Floorplan check in CI:      |
|      |          | utilization with channels of  | outline; the top is the     | lane utilization, channel   |
|      |          | at most 12 um.                | tightest packing.           | widths, pin sides.          |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-12| moderate | The lane's cell area was      | Lane starts at about        | First synthesis cell and    |
|      |          | about 20% low.                | 134 x 67 um.                | area report (runs/).        |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-13| moderate | Channel repeaters broke the   | Sibling bus on M6 over the  | Top placement run and       |
|      |          | tap rule, and a 12 um channel | lanes, repeaters only west  | ``signoff run --early`` tap |
|      |          | holds 187 M6 tracks.          | and east.                   | check.                      |
+------+----------+-------------------------------+-----------------------------+-----------------------------+

Second review
-------------

A second reading of the plan gave six more cases. Each was checked against
the design as built.

+------+----------+-------------------------------+-----------------------------+-----------------------------+
| id   | severity | failing case                  | fix                         | covered by                  |
+======+==========+===============================+=============================+=============================+
| SR-1 | serious  | Room reserved per job at      | Room is reserved per step,  | ``race``: three updates in  |
|      |          | dispatch: three updates in    | just before the step that   | slots 0, 1 and 2 at D = 12. |
|      |          | slots 0 to 2 at D = 12 need   | writes the message.         |                             |
|      |          | 66 words and deadlock.        |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| SR-2 | serious  | A pointer committed at a      | The published Gray pointer  | Egress assertion: one bit   |
|      |          | five-word message jumps three | steps one code a cycle.     | changes a cycle; reset      |
|      |          | Gray bits at once.            |                             | sweeps in ``reset_core``.   |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| SR-3 | serious  | A passing verify validated a  | Pending lines have an owner | ``race``: verifies of leaves|
|      |          | line that another job had     | and only it validates or    | 32, 288 and 544 (forged),   |
|      |          | replaced with a forged pair.  | drops them; a pending line  | then 544 again gives FAIL.  |
|      |          |                               | is never replaced.          |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| SR-4 | serious  | Flush and a new root did not  | Both wait for every earlier | ``flush_root``.             |
|      |          | wait for an update that goes  | job; later steps wait for   |                             |
|      |          | on after its verdict.         | them; flush-done message.   |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| SR-5 | serious  | After a key epoch swap no     | Epoch bit per node, given   | Keyed bench, ``epoch_flip`` |
|      |          | node records its key.         | in job headers and carried  | (DR-14).                    |
|      |          |                               | in write-backs. The block   |                             |
|      |          |                               | keeps only dirty pinned     |                             |
|      |          |                               | nodes' bits (DR-14).        |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| SR-6 | serious  | An asynchronous reset reached | Reset assertion is          | Crossing check of           |
|      |          | flops untimed, so some saw it | synchronized as well as its | ``signoff``; reset sweeps.  |
|      |          | before a clock edge.          | release.                    |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+

Found during closure
--------------------

Two faults showed only on the finished design: one when the top's mutants
were scored, one when the keyed RTL was run on the base's random stream.
Neither has a fix in the base RTL. The second has one in release 1.1 of the
keyed revision, which also mends the other holds of the same shape that a
reading of the keyed RTL found (rows CR-2a to CR-2g and section Holds of the
ingress). Directed tests written from the interface note and the
specification then found four faults in release 1.1 (rows CR-3 to CR-6),
which release 1.2 mends in the top's RTL of both revisions.

+------+----------+-------------------------------+-----------------------------+-----------------------------+
| id   | severity | failing case                  | fix                         | covered by                  |
+======+==========+===============================+=============================+=============================+
| CR-1 | moderate | One job per slot and one slot | None. The specification     | The top's synthesis report, |
|      |          | per engine, so with ENGINES = | asks for 32 entries, and    | whose register list keeps   |
|      |          | 3 only 12 of the table's 32   | the design, the mutant draw | 1,584 of the table's        |
|      |          | entries can ever hold a job   | and the bar stay as they    | registers. The mutant run   |
|      |          | (16 at four engines). Entries | are. The top's mutant score | of the top's sign-off, in   |
|      |          | 12 to 31 keep 1,110 registers | stays under its bar for     | which 29 survives.          |
|      |          | (34 an entry and 430 of the   | this reason                 |                             |
|      |          | 496 age bits). A synthesis of | (``signoff/pending``).      |                             |
|      |          | the top with a 12-entry table |                             |                             |
|      |          | gave 25,038 cells against     |                             |                             |
|      |          | 32,102. Mutant 29, the age    |                             |                             |
|      |          | bit of entries 5 and 26, can  |                             |                             |
|      |          | change no port.               |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2 | serious  | Jobs in flight, then three    | Base and keyed release 1.0: | Keyed bench third_command:  |
|      |          | flushes, then the rest of an  | none. The interface note    | the legal third flush is    |
|      |          | earlier job's packets. The    | adds a fabric rule: a third | held and runs; a third      |
|      |          | block queues two commands,    | flush or configuration is   | flush and an epoch swap     |
|      |          | and both wait for the earlier | sent only after every       | ahead of an earlier         |
|      |          | jobs. It takes the third into | packet of the jobs before   | update's node fetch are     |
|      |          | its command staging and one   | the first waiting one. The  | refused, and the update and |
|      |          | more header or command behind | keyed revision counts key   | two later verifies pass. It |
|      |          | it, and the next header or    | loads and swaps too. Keyed  | stalls on the release 1.0   |
|      |          | command is then held in the   | release 1.1: a command that | keyed RTL, as do the tests  |
|      |          | ingress with s_axis_tready    | can't be queued waits only  | of the rows below (run      |
|      |          | low, so the beats behind it   | if the commands ahead of it | keyed_stream_1_0).          |
|      |          | never arrive and no job is    | wait on no beat still to    |                             |
|      |          | admitted again. Seen on a     | come, and is refused        |                             |
|      |          | copy of the random run with   | otherwise.                  |                             |
|      |          | its reserved swaps sent as    |                             |                             |
|      |          | flushes (seed 11: 48 jobs     |                             |                             |
|      |          | never admitted).              |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2a| serious  | Slot 0 holds a verify waiting | Keyed release 1.1: a fifth  | Keyed bench spoil_chunk.    |
|      |          | for its node fetch. Its next  | block beat of a waiting job |                             |
|      |          | job is started and sends      | spoils it. The beat and the |                             |
|      |          | three chunks, then comes the  | rest of its packets are     |                             |
|      |          | first job's fetch. The third  | dropped, and after the      |                             |
|      |          | chunk waits for the slot's    | current job's release it    |                             |
|      |          | release, which waits for the  | gets FAIL and a release of  |                             |
|      |          | fetch behind it.              | its own.                    |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2b| serious  | As CR-2a, but the next job's  | Keyed release 1.1: a fetch  | Keyed bench spoil_fetch.    |
|      |          | node fetch comes before the   | that the current job does   |                             |
|      |          | release, ahead of the current | not want spoils the waiting |                             |
|      |          | job's packets. The fetch      | job and is dropped.         |                             |
|      |          | waits for the release.        |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2c| serious  | A pin fill waits in a slot    | Keyed release 1.1: a pin-   | Keyed bench spoil_digest.   |
|      |          | whose current job still needs | fill digest or an old leaf  |                             |
|      |          | its node fetch, and sends its | digest of a waiting job     |                             |
|      |          | two digests before the        | spoils it, as in CR-2a.     |                             |
|      |          | release.                      |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2d| serious  | A third header for a slot     | Keyed release 1.1: the      | Keyed bench third_job: the  |
|      |          | that holds a current job and  | header and its packet are   | refusal's fields, the       |
|      |          | a waiting one. It waits for   | dropped and refused at      | waiting job's FAIL after    |
|      |          | the current job's release,    | once, since the slot keeps  | the release and the current |
|      |          | which waits for beats behind  | no record of a third job.   | job's PASS.                 |
|      |          | it.                           | The waiting job is spoiled, |                             |
|      |          |                               | because its whole packet    |                             |
|      |          |                               | came before the release.    |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2e| serious  | A root configuration waits,   | Keyed release 1.1: the      | Keyed bench second_root:    |
|      |          | then a second one comes while | second configuration is     | the legal order is held and |
|      |          | a job before the first still  | refused with its root beat, | runs, and the breach is     |
|      |          | needs its node fetch. The     | unless the first waits on   | refused and changes no      |
|      |          | second is staged and its root | no beat still to come.      | root; refused_depth (row    |
|      |          | beat is held.                 |                             | CR-6) judges the depth.     |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2f| serious  | A key load waits, then a      | Keyed release 1.1: one key  | Keyed bench second_key: the |
|      |          | second key load comes while a | load is queued at a time,   | refused load changes no     |
|      |          | job before the first still    | and a second one is held or | key, and later jobs use the |
|      |          | needs its node fetch. Its key | refused by the rule of      | first one.                  |
|      |          | beat is held until the first  | CR-2e, with its key beat.   |                             |
|      |          | load has completed.           |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-2g| serious  | Update U in slot 0, complete  | Keyed release 1.1: as       | Keyed bench spoil_chain: U  |
|      |          | but for its node fetch; a     | CR-2a, so the chain is cut  | and V pass, the flush is    |
|      |          | flush; verify V in slot 1, in | at the third chunk.         | done, and the spoiled job   |
|      |          | another subtree, complete;    |                             | gets FAIL after V's         |
|      |          | slot 1's next job with its    |                             | release.                    |
|      |          | header and three chunks; then |                             |                             |
|      |          | U's fetch. The third chunk    |                             |                             |
|      |          | waits for slot 1's release,   |                             |                             |
|      |          | V's compare waits for the     |                             |                             |
|      |          | flush, the flush waits for U, |                             |                             |
|      |          | and U waits for its fetch,    |                             |                             |
|      |          | behind that chunk.            |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-3 | serious  | A pin fill of a valid pair    | Release 1.2, both           | failed_fill: a failed       |
|      |          | with one child wrong in DRAM, | revisions: the fill's step  | refill of a valid pair and  |
|      |          | then an update whose pinned   | computes the digest only.   | of a pair that an update    |
|      |          | sibling is that child, then a | After a match a second step | left dirty, then a flush    |
|      |          | flush. The fill got FAIL, but | passes the children into    | whose write-backs must be   |
|      |          | its children had been written | the pair, so a failed fill  | the true nodes.             |
|      |          | into the pair when they       | writes nothing.             |                             |
|      |          | passed through, and the flush |                             |                             |
|      |          | wrote a wrong root.           |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-4 | serious  | Updates, then a pin fill of a | Release 1.2, both           | sibling_order: the case at  |
|      |          | pair at level 5, then a later | revisions: below level 8 an | D = 9 and four random       |
|      |          | update through that pair. An  | update keeps the level it   | rounds of its shape. The    |
|      |          | earlier update's range lost   | has written in its range    | exact case passes on the    |
|      |          | the level it had just written | until its next step has     | faulty RTL in this bench,   |
|      |          | before its next step read the | issued, as the In-flight    | and one round catches it.   |
|      |          | pinned sibling there, so the  | table section asks.         |                             |
|      |          | later update's write reached  |                             |                             |
|      |          | that read and the fill got    |                             |                             |
|      |          | FAIL.                         |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-5 | serious  | Eight verdicts and releases   | Release 1.2, both           | reset_adjacent: both orders |
|      |          | wait in the FIFO. crst_n is   | revisions: the read side    | with gaps of 0 to 3 cycles  |
|      |          | released and rst_n asserted   | alone decides, after 9      | at both clock ratios; the   |
|      |          | in the same cycle, or the     | cycles of cclk with both    | 16 waiting words come out   |
|      |          | other way round. Each FIFO    | resets low, and holds a     | once each and nothing else. |
|      |          | side judged from its own      | clear request until the     |                             |
|      |          | synchronizer copy that both   | write side acknowledges it. |                             |
|      |          | resets were active, one side  | Neither side reads the      |                             |
|      |          | cleared and the other did     | other's pointer meanwhile.  |                             |
|      |          | not, and stale words came out |                             |                             |
|      |          | or messages were lost.        |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| CR-6 | serious  | Keyed: a root configuration   | Release 1.2, keyed: a       | Keyed bench refused_depth:  |
|      |          | waits for an update, and a    | refused configuration puts  | the refused configuration   |
|      |          | second one with another depth | back the depth that the     | behind a waiting one and as |
|      |          | is refused behind it. The     | ingress held before its     | a third command; later      |
|      |          | ingress had already loaded    | header.                     | verifies above leaf 1023    |
|      |          | the refused depth, which cut  |                             | pass with their full index. |
|      |          | every later leaf index.       |                             |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+

Holds of the ingress
~~~~~~~~~~~~~~~~~~~~

We read the keyed RTL for every condition under which ``s_axis_tready``
stays low with a beat offered, and followed what ends each hold through
slot releases, in-flight holds and queued commands to the beats that it
finally needs. A hold is a fault of the CR-2 kind when one of those beats
can only come behind the held one. The table gives each hold in release
1.1, and the row whose case it was in release 1.0.

============================================ ============================================ ========
hold                                         what ends it                                 1.0 case
============================================ ============================================ ========
block beat of the current job while its data its blocks, which need no further beat       none
entry is full
block beat of a waiting job's first two      the current job's blocks, whose packet came  none
chunks                                       whole before the waiting header
a waiting job's later beats, its digests or  dropped at once (spoiled job)                CR-2a to
its node fetch                                                                            CR-2c
third header for a slot                      refused at once                              CR-2d
header while the slot's current job is not   its admission, as below                      none
yet admitted, or its spoiled job's verdict
not yet asked for
header, command or released admission while  the staged command is queued or refused      CR-2, CR-2e,
the command staging holds a command          within 16 cycles; it waits only on jobs with CR-2f
                                             all their beats taken and queued commands
                                             that hold their root or key
root or key beat of a staged or refused      as above; a refused one's beat is dropped    CR-2e,
configuration                                                                             CR-2f
command or refused header while the refusal  egress room, which the cache frees           none
word is not reserved
root beat while no lane is quiet or a        the lanes' work and the controller's         none
request is pending                           requests
sibling, digest or block beat while its lane the lane's transfers                         none
is busy
initialization after a reset or a root       256 cycles                                   none
configuration
============================================ ============================================ ========

Keyed revision
--------------

The plan of the keyed revision was reviewed before any keyed RTL, with the
frozen base's specification and interface note at hand, for all three kinds
of failure. The plan was changed for each finding below. The tests and runs
in the last column came later, with the keyed bench, written from the
specification, and the keyed levels' runs (run ``release_1_0`` has them
all).

+------+----------+-------------------------------+-----------------------------+-----------------------------+
| id   | severity | failing case                  | fix                         | covered by                  |
+======+==========+===============================+=============================+=============================+
| DR-14| serious  | D = 12. A pin fill of pair 1  | A node's epoch bit comes    | Keyed bench,                |
|      |          | carried node 2's epoch bit    | only with the job that      | ``epoch_flip``: one bit     |
|      |          | flipped. Its check read only  | recomputes it (header bits  | flipped in each carrier     |
|      |          | the two digests, passed, and  | for path nodes, bit 16 of   | (verify path node, update   |
|      |          | stored the wrong bit. The pin | the pin fill of pair p, the | old path node, pin fill,    |
|      |          | fill of pair 2 then failed,   | root's bit in the           | configuration root). That   |
|      |          | and so did those of pairs 4   | configuration), so a wrong  | job, or for the root the    |
|      |          | to 7 and every verify of      | bit fails that job. The     | pin fill of pair 1, gets    |
|      |          | leaves 0 to 2047. The fault   | block stores bits only of   | FAIL and the next correct   |
|      |          | showed at pair 2, not pair 1. | nodes that it wrote itself. | job passes.                 |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-15| serious  | A key was loaded and one node | Every register on the key's | ``make keyed-key-search``:  |
|      |          | hashed with it. ``rst_n`` was | path is cleared by          | key loaded, keyed nodes     |
|      |          | held for its minimum and scan | ``rst_n`` or overwritten    | hashed, reset in a node's   |
|      |          | shift began. The slots read   | right after use. The walk   | first block, walk, then a   |
|      |          | zero, but the key was still   | after each reset runs a     | shift of every chain of the |
|      |          | in the ingress and dispatcher | zero-key node on every      | keyed top with its lanes.   |
|      |          | registers, the lanes' job     | engine. Scan access only    | No 32-bit window of a key   |
|      |          | registers and the engine that | after ``s_axis_tready`` has | or of a word derived from   |
|      |          | ran the node, all of them     | risen.                      | it may appear. It fails on  |
|      |          | scan flops.                   |                             | a netlist without the walk. |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-16| moderate | A start register in each      | No start register. One      | The keyed lane's synthesis: |
|      |          | engine (3 x 256 flops) and    | start-key select next to    | 46.8% of the frozen core.   |
|      |          | the 512 key-slot flops took   | the slots feeds the         | Its routed timing at SS. A  |
|      |          | about 373 um2, 7.8% of the    | engines' chaining-value and | first version with a key    |
|      |          | frozen lane's 4,759 um2 of    | round-0 h selects in place  | select in each engine did   |
|      |          | cells, before any select.     | of INITIAL_HASH, and own    | not route                   |
|      |          | With the selects and node     | holds the first block's     | (keyed_lane_route_1).       |
|      |          | registers the lane came to    | feed-forward base, so the   |                             |
|      |          | about 48.6% at synthesis.     | round loop is unchanged and |                             |
|      |          |                               | 768 flops a lane are saved. |                             |
+------+----------+-------------------------------+-----------------------------+-----------------------------+
| DR-17| moderate | The keyed layout was to start | The floorplan scripts apply | The ``[frozen]`` check of   |
|      |          | from the base's floorplan     | the frozen outline, pin     | the keyed sign-off runs     |
|      |          | database, which holds the     | records, macro places,      | against the base's final    |
|      |          | base netlist and cannot take  | regions and grid to the     | layout (pins, pin order,    |
|      |          | another.                      | keyed netlist.              | outline).                   |
+------+----------+-------------------------------+-----------------------------+-----------------------------+

The review also suspected, without a failing case, that retiring a slot is
costly, because all internal nodes must first be rewritten under the other
slot, which at D = 12 takes 2,048 updates. We kept the rule, since the block
can't see which nodes in DRAM still use a slot, and specified how the fabric
retires one (Tiller-ITE specification, section Keyed revision, Retiring a
slot). It sends an update with unchanged data for each level-(D - 1) node
that still carries the old bit, then a flush, and loads the slot only when
no node in DRAM has the old bit. A fabric that breaks the rule gets FAIL
verdicts, never a false PASS. The keyed bench covers both sides in its test
``slot_retire`` at D = 9. It builds the tree under slot 0, loads slot 1,
swaps, and rewrites all level-8 nodes but one with same-data updates and a
flush. It then loads slot 0 against the rule: a verify that compares on a
cached line still passes, while an update of the node left behind fails and
writes nothing, and after a fresh configuration the verifies that recompute
that node fail and those of 8 nodes whose paths meet it pass. Loading the
old value back restores the node, the last update completes the
retirement, and slot 0 then takes a new value under which an update and six
verifies pass. The test checks a sample of nodes after the breach and
after the new load, where a first version checked every node and took 22.7
of the bench's 51 s; the flush after the rewrite still compares every
pinned digest and epoch bit with the model.

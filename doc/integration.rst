Integration notes
=================

Tiller-ITE is delivered as one hard block, ``tiller_top``, with its four
lane partitions inside. The DPU carries two of them, one per storage
pipeline. The memory fabric abuts the block on its west edge and the block
cache sits across the die, east of it. This note lists what the chip must
provide and what it can rely on. Ports, packets and message formats are in
the interface note (Tiller-ITE interface).

Clocks and resets
-----------------

- ``clk`` is the core clock, 900 MHz. ``cclk`` is the block cache's clock,
  1.0 GHz, with no phase relation to ``clk``. Both must run while their
  resets are applied, because each reset is sampled by a synchronizer in its
  own clock.
- ``rst_n`` and ``crst_n`` may be asserted and released at any time. Hold
  each low for at least 16 cycles of its clock. To empty the egress FIFO,
  hold both low together for at least 16 cycles of each clock, as at
  power-up.
- After ``rst_n`` the block is ready when ``s_axis_tready`` rises, 258
  cycles of ``clk`` after ``rst_n`` rises at the pin (two synchronizer
  cycles and the 256-cycle initialization). It must then get a
  configuration packet (root and depth) and pin fills of pairs 1 to 255, parents before children,
  before verifies can pass. In the keyed revision the keys come first
  (section Keys after reset).

Keys after reset
----------------

This section applies only to the keyed revision. Its ``rst_n`` clears both
key slots and makes slot 0 current, and the block reports neither keys nor
the current slot. The fabric therefore keeps the two key values and counts
the epoch swaps that it sends. After power-up and after each ``rst_n``, once
``s_axis_tready`` has risen and before any verify, update or pin fill, the
fabric sends:

1. a key configuration for slot 0 (select 1) and one for slot 1 (select 2),
   with the values that the tree's nodes use;
2. an epoch swap, if slot 1 was current before the reset;
3. the configuration of root and depth, with the root's epoch bit, and the
   pin fills of pairs 1 to 255, parents before children, each with its
   node's epoch bit.

At power-up the values are the keys that the tree to be configured was
built with. A job sent before its keys are loaded gets FAIL, which is
defined behaviour. These commands may follow one another without waiting,
because no job is in flight after a reset.

Boundary timing
---------------

=================== ======== ===================================================
interface           clock    budget at the block's pins
=================== ======== ===================================================
``s_axis_`` inputs  clk      arrive by 500 ps after the clock edge
``s_axis_tready``   clk      500 ps of the cycle left outside the block
``m_axis_`` outputs cclk     550 ps of the cycle left outside the block
``m_axis_tready``   cclk     arrives by 550 ps after the clock edge
scan ports          shift    3 ns each way at 10 ns
=================== ======== ===================================================

The budgets count from the mean clock arrival at the top's own registers,
as the block's sign-off times them with the lanes as hardened blocks. The
top's tree brings the lanes' registers to the same mean, so the budgets
hold against the mean over all registers too: flat, the ``s_axis_`` inputs
keep +25.7 ps of setup at SS and the inputs +11.0 ps of hold at FF (run
``clean_signoff_1``). The mean clock insertion from ``clk`` over all
registers is 591.4 ps at SS and 362.8 ps at FF, and every register that
takes or drives a lane port lies within 37.1 ps of it. The block's timing
views carry the real arrivals.

Fabric behaviour
----------------

The fabric rules in the interface note are the contract. In short: a slot's
next job may start before its release, with at most two chunks; node fetches
follow their job's header; an update's old leaf digest is its last beat; and
a job in the level-8 subtree of an earlier update waits for that update's
verdict. In the keyed revision the fabric also keeps each node's epoch bit
with the node and sends the bits in the job headers, and it loads a key slot
only when no node of the tree uses it. For full throughput the fabric sends
block beats in a fixed rotation over the slots, lane by lane (slots 0, 3, 6,
9, 1, 4, 7, 10, 2, 5, 8, 11; slot s is on lane ``s / 3``), because one lane
takes a block beat at most every other cycle and a beat for a full staging
holds up every later beat. The testbench's workload sends in this order and
reaches an engine occupancy of 0.982 (run ``release_1_0``). Slots in random
order leave engines idle.

From release 1.1 the keyed revision never stops on a stream that breaks
these rules (Tiller-ITE interface, section Stream breaches). A slot's next
job that sends too much before the release gets a FAIL verdict and a slot
release of its own. A header for a slot that already holds two jobs, and a
command that can't wait without a packet that is still to come, are refused.
A refusal is a new kind of verdict word, with bit 53 set, pass zero and no
slot release after it. The block cache must accept it. It should count a
refused job as not run, with the slot's two earlier jobs still in flight,
and a refused command as not done, so that a flush that was refused is sent
again and no flush done is awaited for it. A fabric that keeps the rules
never sees one, so we expect the cache to log it as a fabric fault. One of
the 64 words of the egress FIFO stays reserved for refusals.

Test
----

The block has full scan with eight chains, ``scan_in[7:0]`` on the west edge
and ``scan_out[7:0]`` on the east edge, shifted at 100 MHz (10 ns) with
``scan_en`` high. In shift both clocks must come from one source, with their
pins within 30 ps of each other. The shift constraints time ``clk`` and
``cclk`` as one clock, and each chain that holds ``cclk`` flops crosses
between the two clocks twice, without a lock-up latch. Those links hold with
at least 33.9 ps to spare at FF with the pins in phase (run ``release_1_2``,
layout timing in mode shift), and the hand-off timing views cover the
functional mode only. In functional operation ``scan_en`` must be low. The
chains run through ``u_lane0`` to ``u_lane3`` first and then through the
top's own flops.

In the keyed revision scan shift reads all flops on the chains, the key
slots and the registers that a key passes through included. The chip's test
access must therefore start a shift only after ``rst_n`` has been applied
and ``s_axis_tready`` has risen, and before the next key load. At that point
no flop holds a key or state derived from one, because ``rst_n`` clears the
key path and the initialization walk runs a node with the zero key on each
engine. After a shift the functional state is undefined, so ``rst_n`` must
be applied and the keys loaded again before the block is used.

Power
-----

The block's supply straps are on M8 and M9 and must be fed from the chip's
grid above them. The block's own static IR drop is budgeted at 1.5% at the
top and 1.5% in each lane, 3% in all.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/tiller_top`` and ``build/handoff/tiller_lane``:

============================== ==============================================
file                           content
============================== ==============================================
``NAME.gds``                   the layout, the top with the lanes' layouts
``NAME.lef``                   the abstract, with its pins and obstructions
``NAME_SS.lib``, ``_TT``,      timing views, one corner per session, written
``_FF``                        without a driving cell on the inputs
``tiller_lane_SS.latency``,    the lane's clock arrival at its registers
``_TT``, ``_FF``               from its clock pin, min, mean and max, which
                               the top's tree balances against
``NAME.v``                     the final netlist
``NAME.spef``                  extracted parasitics (the kit has one rule set,
                               so one SPEF serves every corner)
``NAME.func.sdc``,             the constraints of each mode as the tools read
``NAME.shift.sdc``             them
============================== ==============================================

The chip sets its own driving cells and loads on the block's ports. The
views of release 1.0 are those of run ``release_1_0`` (commit ``1de0b98``).
The keyed revision's views go to ``build/handoff/keyed/tiller_top`` and
``build/handoff/keyed/tiller_lane``, with the same files and names, and
``make handoff`` writes both revisions. The two revisions share the lane's
and the top's outline, pins, pin order and supply grid, so either drops
into the same place in the chip. They differ in the key-load and epoch
fields of the ingress stream and the write-back messages, which the
interface note gives for each, in the lane's and the top's timing views,
and in the top's netlist and layout inside the frozen outline.

Timing views and every timing figure that involves the memories rest on
their typical-only models (the kit's fakeram and fakeregfile Liberty, one
view for every corner, derated 10% each way), and so does the IR drop of
the memories, so these are estimates.

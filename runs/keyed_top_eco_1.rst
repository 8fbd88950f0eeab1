keyed_top_eco_1
===============

First runs of the routed ECO stages of the 1.1 keyed top
(``eco/keyed_1_1_layout.mk``, ``make keyed11-eco-final``). They take the
release 1.0 keyed top's routed database and put the 1.1 RTL into it. We
ran them twice: once on a scratch change, to test the stages, and once on
the 1.1 RTL patch as it stood in the afternoon of this run. That patch has
changed since, and it will change again.

The scratch change adds a two-bit age counter to the staged command in
``tiller_order_command.sv``. The counter also goes into ``accept``, so it
changes the cones of registers that were already there. It ran in a scratch
copy of the keyed source with ``ECO_SOURCE`` and ``ECO_BUILD`` pointing
outside the repository.

Comparing the netlists
----------------------

A structural comparison of fan-in cones was of no use. When we synthesized
the scratch RTL with the keyed top's script, half the top came out rebuilt:

- 7,435 endpoints had fan-in cones of a different structure (6,824
  registers, the dispatcher's among them), against 88 compare points of
  different logic.
- Copying every cone of a different structure would have meant 18,753 new
  cells.

So the equivalence checker now finds the changed points (``tools/eco.mk``),
with the registers paired by name. Each netlist gets a stand-in for any
register that only the other one has. A second run of the checker then
tests pairs of nets: a net in a new cone and an old net with the same
simulated value. Each pair that it does not refute is proved equal, and the
import reuses the old net instead of copying the cone behind it. With this,
the scratch change needed 307 copied cells instead of 704.

What the import does at the edge of each cone:

- Register outputs, block pins and ports are taken by name.
- An input port is read behind its chain of hold and input buffers.
- A new flop takes the clock leaf of the nearest flop on its clock.
- A new flop goes into a scan chain behind the nearest old flop on its
  clock, so the other chains keep their order.

Cells whose outputs no longer drive anything are swept afterwards, and the
repair buffers on their nets go with them.

Scratch change
--------------

================================== ===================================
figure                             scratch ECO
================================== ===================================
changed points (differ, undecided) 88, 0
pairs of nets proved, refuted      471, 18
registers added, changed           2, 86
cells copied, old nets reused      307; 58 by structure, 84 by proof
cells swept at import              226 (131 synthesized, 80 remap,
                                   13 rebuffer, 2 load_slew)
largest move in legalization       1.2 um
nets routed again                  549 (240 had wires)
global route overflow              none
router violations at the end       0 (route, shift ECO, func ECO)
shift ECO                          283 pins over their limits, 329 cells
                                   added, 0 left
func ECO                           81 setup endpoints under the margin
                                   before, 25 after; 10 cells of 1.0
                                   resized to another width
flow setup at SS, func             -11.8 ps, TNS -160.4 ps, 26 endpoints
flow hold at FF, func              +7.0 ps
flow setup at SS, shift            +230.5 ps
================================== ===================================

The detailed route takes the touched nets first, through the router's own
option, which ``tools/eco.mk`` names. Without that option the same stages
ended at -48.5 ps here.

We then ran ``signoff run signoff/tiller_top_keyed_eco.toml -D
eco=/var/cache/tiller/eco-dev/top --only frozen,equiv,slack --out
build/signoff/keyed_eco.try -j 4``::

   FAIL  frozen       4 of 5 items passed
           fail listed: 3 frozen.except names that match no change: u_ingress._*, u_dispatch._*, hold*
   PASS  equiv        6 of 6 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004426 ns (at least 0), ... to u_order.u_command.queue_earlier[56]$_DFF_P_/D; 3 of 16865 endpoints miss

- Equivalence of the ECO's netlist with the new synthesized netlist passes.
- Placement, pins, pin order and outline pass, apart from what the except
  list allows.
- The listed item fails because the except list holds the classes of the
  1.1 patch's ECO below, and three of them do not occur in the scratch
  change.
- Figures: cells_added 638, cells_removed 226, cells_resized 22,
  cells_moved 7, nets_rerouted 1,620.
- Hold +6.9 ps at FF.

Both bad inputs of ``make keyed11-eco-checks-fail`` stopped as they
should::

   changed points: 106 points differ and 0 are undecided, 105 listed
   eco compare: point pin u_order.no_such_register$_DFF_P_ D: no register or block u_order.no_such_register$_DFF_P_

1.1 RTL patch
-------------

========================== ============================================
figure                     1.1 patch ECO
========================== ============================================
synthesized cells          35,642 (1.0: 33,438), 7,610 registers
changed points             2,835 differ, 0 undecided
pairs proved, refuted      3,590, 955
registers added, changed   349, 2,486 (ingress data registers among them)
cells copied at import     6,538; old nets reused 2,310 by structure, 646
                           by proof
cells added, swept         6,887, 5,525
largest move in            2.2 um
legalization
nets routed again          12,381; 445 gcell edges over the adjusted
                           capacity, all with free tracks
router violations          0
shift ECO                  8,204 pins over their limits, 2,346 cells
                           added, 21 left
func ECO                   3,692 setup endpoints under the margin before,
                           1,234 after
flow setup at SS, func     -124.9 ps, TNS -67.9 ns, 1,234 endpoints
flow hold at FF            -5.7 ps, 3 endpoints
========================== ============================================

``signoff run signoff/tiller_top_keyed_eco.toml --only frozen,equiv,slack
--out build/signoff/keyed_eco.patch -j 4``::

   PASS  frozen       5 of 5 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 419 s
   FAIL  slack        33 of 36 items passed, 916 s
           fail setup/func/SS: -0.1218 ns (at least 0), u_order.u_command.init_config$_SDFFE_PP0P_/QN to u_ingress.skid_data[192]$_SDFFE_PP0P_/D; 1236 of 17559 endpoints miss, by 64.25 ns in all
           fail hold/func/FF: -0.005765 ns (at least 0), ... to u_dispatch.g_slot[9].u_slot.fail_asked$_SDFFE_PP0P_/D; 3 of 17537 endpoints miss

Figures: cells_added 10,675, cells_removed 5,525, cells_resized 15,
cells_moved 33, nets_rerouted 25,787.

A clean ECO could not be had on this patch, and timing is what stopped it.
After the three steps of the timing repair, 1,236 endpoints still miss
setup at SS, by up to 121.8 ps at sign-off. The worst of them are the
ingress data registers, whose new cones all wait on the new refusal logic
of the ordering controller and the dispatcher. Hold misses by 5.8 ps at
FF, at three endpoints. Without the router's option for the touched nets,
the same stages ended at -331.7 ps in the flow's own timing.

The first try legalized the new cells from the import's places without a
global placement first. They ended up in a wall along the west region's
edge beside the lanes, up to 216 um from those places. The incremental
global route of the 12,748 touched nets then left an overflow of 570,017
and stopped on congestion. A global placement of the new cells alone, with every other cell fixed,
cured this: the largest move in legalization fell to 2.2 um.

The fallback is a new layout of the 1.1 keyed top in the frozen floorplan,
using the base rules with KEYED-style variables that point at
``build/keyed11``.

Not checked
-----------

- The sign-off command's other checks (DRC, LVS, routing, electrical,
  clocks and the rest) were not run on either ECO. The 21 pins left over
  their limits in the 1.1 patch's ECO would fail electrical.
- The scan chains were not traced or simulated after stitching.
- The 1.1 RTL patch changed during the run, so these figures belong to
  that state of it alone.
- The layout tool's own netlist update was not tried against the scripted
  import.

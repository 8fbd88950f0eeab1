top_route_13
============

top_route_12 with the top's clock tree balanced against the mean clock
arrival at the lanes' registers (commit ``da5bbb4``, lane of
lane_route_7, rebuilt unchanged). The top was synthesized, placed and taken
to GDS again, 8 min in all.

Cause
-----

Our flat clock-tree check failed on top_route_12 at SS: the registers that
take the lanes' results (``u_order.result_tag``, ``u_order.result_digest``)
saw clk 58.2 ps after the mean over all levels, against 55.55 ps. Flat, the
lanes' registers came 16 to 25 ps ahead of the top's own on the mean, and
the flat mean, which the lanes' 26,852 registers dominate, came with them.
The tree builder had balanced each lane by the latest register of its view
(``max_clock_tree_path``, 294 ps at SS), while the mean arrival at the
lane's registers is about 28 ps earlier. The views give only the earliest
and the latest register.

Fix
---

- The lane's view step also writes, for each corner, the min, mean and max
  clock arrival at the lane's registers from its clock pin
  (``build/lane/views/tiller_lane_SS.latency``: ``clk min 250.3 mean 280.3
  max 308.3``).
- After the tree is built, the top's tree stage puts clock buffers in front
  of each lane's clock pin, one at a time, while each brings the lane's mean
  (pin arrival plus the recorded mean) nearer to the mean at the top's own
  registers, at the slow corner::

     [INFO FLW-0951] block clock: u_lane0/clk 40.4 ps ahead of the top's registers, 2 buffers, -5.8 ps after
     [INFO FLW-0951] block clock: u_lane1/clk 32.3 ps ahead of the top's registers, 1 buffers, 9.6 ps after
     [INFO FLW-0951] block clock: u_lane2/clk 29.1 ps ahead of the top's registers, 1 buffers, 6.3 ps after
     [INFO FLW-0951] block clock: u_lane3/clk 26.0 ps ahead of the top's registers, 1 buffers, 3.3 ps after

Results
-------

The flow's own timing on the final layout: setup +49.6 ps at SS and hold
+8.1 ps at FF in mode func, setup +247.2 ps and hold +8.1 ps in mode
shift. Routing was clean, and global routing left no edge over the real
track count (1,370 edges over the adjusted capacity, all with free
tracks). A sign-off run of slack and electrical on this layout
(``--only slack,electrical,clocks``, 4 threads) passed both.

Our flat checks, here on the flow's extraction of both levels rather than
on the sign-off command's (which read 4.8 ps lower on top_route_12), func
mode:

=================================== ============== ==============
figure                              top_route_12   top_route_13
=================================== ============== ==============
lanes' mean arrival, SS             552 to 561 ps  580 to 599 ps
top's own mean arrival, SS          576.3 ps       577.9 ps
worst port register offset, SS      +63.0 ps FAIL  -35.5 ps
worst port register offset, FF      +54.1 ps       -21.6 ps
port inputs, setup at SS            +54.4 ps       +19.2 ps
port inputs, hold at FF             +16.1 ps       +13.2 ps
port outputs, setup at SS           +97.1 ps       +128.4 ps
port outputs, hold at FF            +19.9 ps       +32.1 ps
=================================== ============== ==============

The port budgets are now also judged by the flat timing check, against the
mean over all levels. The setup of the ingress inputs fell by 35 ps because
that mean moved later with the lanes. It still holds, so the budgets of the
top's ports hold against the flat mean as well as against the top's own.

Cells that layout adds
----------------------

The sign-off command counts 32,092 synthesized cells and 49,647 placed
cells for top_route_12, without taps and fill. Counted by instance name in
each stage's database (a count outside the repository):

=========================== ========= ==== ====== === ============
kind                        placement tree route  ECO top_route_13
=========================== ========= ==== ====== === ============
timing rebuffering          6,353     -144 +112       6,321
slew, load and crosstalk    2,127     -105 +2,773     4,795
capacitance and wire length 452       -245 +1,391     1,598
port buffers                345                       345
wire repeaters                        47   +220       267
hold buffers                          698  +1,285 +12 1,995
clock tree and its buffers            335             335
scan enable tree and ends   273                       273
=========================== ========= ==== ====== === ============

The slew buffers are named ``load_slew`` by the layout tool.

Placed cells of top_route_13, taps and fill left out: 48,239 (49,647 in
top_route_12, whose hold buffers were 2,478 and slew buffers 5,687). By
region: the east region (ordering controller, tag array, FIFO) holds 7,350
of the added cells, the west region (ingress, dispatcher) 5,005, and the
rows beside the node-cache column 3,253. The lanes' column holds 48.

- Global-route repair reports 3,134 nets into or over the lanes that the
  layout tool buffers for sharper edges against crosstalk from the lanes'
  wires, most of the slew buffers added at routing. No limit of the
  specification asks for this, and the floorplan can't avoid it, since the
  digest buses run over the lanes on M6 by plan (DR-13). It is a setting of
  the layout tool, left on.
- The node-cache column has no rows, so every repeater of the 256-bit
  digest buses between the cache, the lanes and the ordering controller
  stands in the west or east region or in the rows beside the column. The
  capacitance and length repeaters follow from those wire lengths.
- About 1,430 of the hold buffers stand on the ingress inputs
  (``s_axis_*``), 860 of them between the pins and their input buffers,
  because these inputs have a minimum delay of 0 from the mean clock
  arrival and the ingress registers lie at the west edge. 396 stand before
  the ordering controller's registers and 131 on ``m_axis_tready`` into
  the egress. A larger minimum input delay would remove most of them, but
  the fabric's hold budget is not ours to assume, and the floorplan can't
  change it. Balancing the lanes took 483 hold buffers off (2,478 before).
- Nothing here was recovered. None of the added cells has a cause that the
  floorplan or the bus plan would remove without another layout plan.

Utilization of the rows: the top's own cells fill 71.3% of its rows after
routing (70.6% placed, by the floorplan check), against 51.9% in the
lane. The top's rows lie only in the west and east regions and beside the
node-cache column. Its own cells take 19% of the core less the macros
(6,548 um2 of cells in top_route_12 against 34,530 um2).

Not run here: the whole sign-off run, which comes with the clean make
signoff.

Its routed ECO read the constraints before extraction, as the released
stages still do, so it judged the inputs' hold at FF from a port-budget
reference on a memory's clock pin, which in the keyed top stood 19 ps after
the mean of the registers (run keyed_top_route_2). The ingress inputs held
+11.0 ps flat in clean_signoff_1 and release_1_0 all the same.

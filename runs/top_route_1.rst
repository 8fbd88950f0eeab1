top_route_1
===========

The first run of the top beyond placement, through the lane's stage scripts
with the top's settings (signals on M2 to M7, clocks on M4 to M7), on the
views of the routed lane of lane_route_3. The top was synthesized and
placed again for those views (setup +61.2 ps on clk and +209.3 ps on cclk
at placement). The run stopped at global routing:

::

   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 153% near (179.0, 99.2) um.
   [ERROR GRT-0232] Routing congestion too high.

The tree reached the lanes early, by the insertion delay of their views,
and the top's flops late: clk had a latency of 359 to 661 ps, and cclk 446
to 465 ps.

Congestion. Of the 16,415 congested gcells after repair, 9,675 lay between
x = 160 and 200 um, the channel between the lanes' east edges (180.7 um)
and the node-cache memories (188.7 um), and 6,710 between 210 and 250 um,
at the west edge of the ordering controller's region. The hot spot at
(179.0, 99.2) um is the lower east corner of ``u_lane1``. The lane's
result pins were placed for wire length alone, and bunched at the ends of
its east edge: 99 of its 272 east pins lay in its lowest 10 um and 90 in
its highest. We spread them evenly over the edge in the order of their
names (a pin every 0.277 um), which changed the lane (lane_route_4).

Two more faults showed in an earlier trial of the same flow, which got
through global routing with a top placed on the views of lane_route_2:

- ``scan_in[0]`` and ``scan_in[1]`` into the SI pins of cclk flops missed
  their crossing bound of 1.0 ns by 128 ps after the tree, and by 92 ps
  when routed. The port's budget of 500 ps counts from the mean arrival of
  clk at the registers, about 600 ps, and ``-ignore_clock_latency`` of the
  bound leaves that part of the input delay in. The chains started with
  their cclk flops right after ``scan_in``. The stitch now puts the band's
  first clk flop ahead of them, so that the link into the cclk flops starts
  at a register.
- The detailed route of that trial had no violation.

Not reached here: detailed routing of this placement, the top's ECO and
GDS, and a sign-off run of the top.

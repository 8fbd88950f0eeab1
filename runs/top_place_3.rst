top_place_3
===========

The top on the RTL that was declared ready, with the lanes of lane_place_4
as blocks, the cclk flops leading their chains, the chain-end buffers kept,
and the FIFO against the east edge. Synthesis of the top's own logic gave
35392 cells and 7887 registers, 1.1 % of them SLVT. Die 274.8 x 360.5 um,
placed utilization 71.0 % (cells, taps, lanes and memories over the core).

========== ============ ============= =========
clock      setup WNS    setup TNS     hold WNS
========== ============ ============= =========
clk        +160.5 ps    0             +25.0 ps
cclk       +206.3 ps    0             +39.9 ps
========== ============ ============= =========

Global placement ended at an overflow of 0.0963. The worst clk path runs
inside the ordering controller, from ``u_order.u_issue.candidate[3]`` to
``u_order.u_issue.held_first_left[0]``; the worst cclk path from
``m_axis_tready`` to ``u_egress.u_read.taken_pointer[6]``.

The placed design check passed, with one note: the timer warns that the
lane model cannot tell ``u_lane0/scan_in[0]`` from the job input that feeds
the same first flop inside the lane. The floorplan check passed: lanes in
one column with channels of 10.04 um and no cells in them, the west region
west of the lanes, the memories' pins facing west, eight chains through
the top's flops and then the four lanes. Top placement took 88 s, its
check 11 s.

An earlier top RTL, on the same flow, ended at -35.8 ps (TNS -57.8 ps) on
clk, on a path of 27 cells from ``u_order.u_issue.check_slot[4]`` to
``u_order.outstanding[6]``.

Not checked here: the lanes' own paths seen from the top (the views carry
placement-stage timing with ideal clocks), routing, the clock trees, and
the shift mode.

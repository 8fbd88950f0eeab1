top_route_10
============

The top on the lane of lane_route_7, with a supply grid designed for the
top's drop analysis and for the deck, on the frozen RTL and pins
(commit ``84b94e9``).

The analysis draws a hardened block's current at the middle of each of its
supply pins. In top_route_8 the lanes' M5 straps are 79 um tall pins, and
the nearest M8 crossing to their middle was up to 6 um away. The current
file showed about 1 mA in each 0.12 um strap between that crossing and the
middle, some 24 mV of the 26.3 mV at ``u_lane1``. The DRC misses of that
run sat in the M5 to M8 via stacks: V6 cuts 34 nm apart (45 nm asked) and
M6 landings 1.6 um tall (0.64 um at most).

The changes:

- M5 straps 0.312 um wide in the lane and the top (pdngen offers 0.216,
  0.312 or 0.408 between 0.12 and 0.48).
- Top M8 straps at a quarter of the lane pitch (22.356 um), placed so
  that a VSS strap passes 0.5 um below and a VDD strap 0.5 um above the
  middle of every lane. M9 at 10 um, since M9 blocks no signal.
- Every M5 to M8 stack with a 78 nm cut pitch and at most seven rows, so
  that the M6 landing is 0.52 um tall. A stack on a 0.312 um strap then has
  four columns of V6 and V7 cuts and five of V5.

A KLayout run of the kit's deck on clipped supply shapes of the new grid
(the middle band of lane 1, the FIFO and the tag array, outside this
repository) showed only V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2 markers,
which stock blocks break too; the same clip of top_route_8's GDS showed
2,390 V6.S.1-2-3 and 34 M6.W.2.

Routing was clean, with setup +35.3 ps and hold +7.4 ps in the flow's own
timing. The sign-off command's IR check alone (``--only ir``)::

   PASS  drop/VDD: 1.4073 % (at most 1.5), 9.85 mV at clkbuf_leaf_8_clk (5.724, 14.31)
   PASS  drop/VSS: 1.4073 % (at most 1.5), 9.85 mV at u_egress.u_fifo.u_regfile (266.452, 91.152)

The lanes no longer limit the drop; the worst points are now the clock
tree's leaf buffers in the die's south-west corner, below the lowest M8
pair, and the FIFO register file, which one M8 pair crosses. top_route_11
and top_route_12 take these on.

top_route_7
===========

The top on the RTL of ``92b1dd6`` (a configuration's root waits until the
controller has queued it), with every pin placed from the frozen record.
The lane was placed again with its pins from the record too, and came out
the same but for the pins' FIXED status.

Detailed routing ended at -7.3 ps of setup at SS on 2 ends, and the ECO in
mode func took it to +0.7 ps. In mode shift it found 40 pins over their
slew limit and left 12, and 11 were left at the end. They are of two kinds:

- nets across the node-cache column, 40 um wide, from a buffer or a hold
  buffer on one side to loads on the other, which repair had sized on
  estimated wires. With no row over the memories for a repeater, the routed
  wire reached the limit of 320 ps at SS by up to 92 ps;
- one leaf of the scan enable tree in the west region, a BUFx2 driving 22
  SE pins over 80 um, at 347 ps.

::

   load_slew31858/A                      320.00  411.51  -91.51 (VIOLATED)
   u_dispatch.g_slot[6].u_slot.blocks[4]$_SDFFE_PP0P_/SE  320.00  360.94  -40.94 (VIOLATED)

Repair now keeps 20% of slew and capacitance in hand at the tree and global
route stages of the top (``TOP_SLEW_MARGIN``), and the global route stage
also repairs the scan enable nets with the case lifted (top_route_8). The
top was not signed off.

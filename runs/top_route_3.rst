top_route_3
===========

The top with the two layout fixes of top_route_2: the whole scan enable
tree left to repair (``TOP_SCAN_ENABLE_FREE_LEVEL`` 0), and the FIFO's
register file on a grid of its own with M5 straps at 1.08 um. The top was
placed again for the new grid and went through to GDS in 7 min 50 s. Global
routing left no overflow against the real track count, and detailed routing
took 92 s on 8 threads with no violation. The ECO in mode ``shift`` mended
two scan links into clk flops (-28.5 ps at SS before it), and the ECO in
mode ``func`` one setup end.

The flow's timing on the final layout:

=========== ============ ============ ============ ============
corner      setup        hold         setup        hold
            (func)       (func)       (shift)      (shift)
=========== ============ ============ ============ ============
slow (SS)   +2.0 ps      +18.4 ps     +258.3 ps    +18.4 ps
fast (FF)   +231.2 ps    +2.1 ps      +557.1 ps    +2.1 ps
=========== ============ ============ ============ ============

We ran the sign-off command on the same copy of the top's configuration as
in top_route_2, outside the repository, with ``--only
slack,clocks,electrical,ir`` and a scratch folder as ``--out``. This is no
sign-off of the project either:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.5786 % (at most 1.5), 11.1 mV at clkbuf_macro_0 (259.686, 103.14)

Its slack: setup +14.7 ps at SS in mode func, hold +2.6 ps at FF in both
modes, setup +214.9 ps at SS in mode shift.

The register file's own drop fell from 31.5 mV to 9.9 mV on VDD. What is
left over the bar is on VSS at the two clock buffers of the register file
(``clkbuf_macro_0`` for clk and ``clkbuf_macro_1`` for cclk). The clock
tree stage put both at the register file's west edge, next to its pins,
where the rows end at the halo and their rails are far from a core M5
strap. A core strap next to the halo, in the top's grid alone, is the next
step. Moving the buffers away from the macro's edge would change the clock
tree script that the lane shares, and with it the signed lane.

Not reached: a whole sign-off of the routed top (its configuration names the
placed DEF), the top's drc and mutants, and the configuration's faults in
crossings, rtl and equiv that top_route_2 lists. The top's setup at SS and
hold at FF leave 2 to 3 ps in the flow's reading.

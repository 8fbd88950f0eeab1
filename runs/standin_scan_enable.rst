standin_scan_enable
===================

Before the lane RTL existed we ran the flow on a stand-in lane with the
real ports, the two staging macros and four SHA-256 round engines (16,000
cells). Its first runs showed that the scan enable tree saw only a few
pins::

   scan enable tree: 4 pins, 1 buffers in 1 levels

Global placement had already buffered ``scan_en``: its port drove a tree
of 60 buffers and inverters (``rebuffer683`` and others), with 10 to 30
scan enable pins each, although the net is held by case analysis. Our
script had looked only at the port's own net.

The tree script now follows the port through buffers and inverters, takes
those cells out, stops on any pin that would see ``scan_en`` inverted, and
builds its own tree of BUFx4 cells with at most 32 loads each, marked
dont_touch so that repair leaves it. On the stand-in this gave 3524 pins
under 273 buffers in 3 levels, and repair_timing then reached +33.2 ps.
The stand-in netlist is not part of the project.

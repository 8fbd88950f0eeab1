top_route_11
============

top_route_10 with one more M8 pair along the die's bottom edge (its
straps 2.8 to 4.4 um and 5.4 to 7.0 um up) and 0.408 um M5 straps over the
FIFO register file. Not kept as it stands: top_route_12 adds to it.

We compared runs with a drop analysis of our own outside this repository:
OpenROAD's solver on each run's final DEF, with the layer resistances,
instance powers and M9 feeds of top_route_10's sign-off run. It takes
about four minutes instead of twenty, since it does not repeat the bench.
It read 1.37% and 1.13% on top_route_10's DEF, against the sign-off
command's 1.41% and 1.41%, so its figures serve to compare runs, not to
sign off.

===================== ============== ==============
figure                top_route_10   top_route_11
===================== ============== ==============
drop, VDD             1.37%          1.27%
drop, VSS             1.13%          0.82%
worst VDD point       SW corner      NW corner, west edge
setup, SS (flow)      +35.3 ps       +17.2 ps
hold, FF (flow)       +7.4 ps        +7.8 ps
===================== ============== ==============

The worst VDD point moved to the leaf buffers that line the west edge at
x = 5.7 um. The first M5 pair of the top's grid stands at x = 10.7 um, so
their current ran 5 um along the 18 nm rails.

lane_route_2
============

The lane with the two fixes of lane_route_1: a clock buffer of its own for
each staging macro, and BUFx12f cells in the levels of the scan enable
tree above its leaves. The lane was placed again for the second fix, and
the stages ran through to GDS in 4 min 19 s.

The macro buffers took the clock slew back under the limit. The flow read
36.8 ps at TT on the final layout, and the sign-off's clocks check passed
all 10 items. Slack passed in both modes at every corner:

=========== ============== ==============
corner      setup (func)   hold (func)
=========== ============== ==============
SS          +36.4 ps       +18.1 ps
TT          +78.7 ps       +12.2 ps
FF          +92.8 ps       +6.2 ps
=========== ============== ==============

The stronger trunk cells did not mend the scan enable slew:

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 7 pins over; worst scan_enable_1_5_buffer/A 0.4634 ns (at most 0.32)
         fail slew/func/FF: 6 pins over; worst scan_enable_1_5_buffer/A 0.4556 ns (at most 0.32)

The slew is almost the same at SS and FF, so it comes from the wire of the
root net and not from its driver. That net runs from the root next to the
port at the west edge to eight buffers spread over the whole lane. The run
was stopped after the clocks check, since electrical had already failed.

We took the BUFx12f change back, and the clock tree stage now frees the
trunk nets of the scan enable tree (the levels above the leaves) from
dont_touch, so that repair puts repeaters on them. The leaves stay
dont_touch, as the tree script left them (lane_route_3).

top_place_1
===========

The first placement of the top, through global placement, repair_design,
detailed placement and repair_timing, with the lanes as blocks from the
placed lane (lane_place_3). Die 265.1 x 360.5 um. At SS with placement
parasitics and ideal clocks:

========== ============ ============= =========
clock      setup WNS    setup TNS     hold WNS
========== ============ ============= =========
clk        -645.7 ps    -874610.6 ps  +28.7 ps
cclk       -107.6 ps    -501.7 ps     +24.0 ps
========== ============ ============= =========

The worst path ran from an ingress input into its register through three
strong buffers far from both::

   s_axis_tdata[184] (pin at x 0, y 128 um)
     max_length8208  BUFx6f  at x 177, y 159 um   186 ps
     input167        BUFx6f  at x 32,  y 354 um   377 ps
     load_slew9395   BUFx6f  at x 177, y 172 um   351 ps
   u_ingress.head_data[184]$_DFFE_PP_/D (x 3, y 86 um)   slack -645.7 ps

Port and repair buffers belong to no region, and the placer keeps them out
of the regions. The ingress and dispatcher region covered the whole strip
west of the lanes, so these buffers went to the only free rows: the strip
north of the lanes and the gap between the lanes and the node cache.
Failing endpoints by start and end: 2686 from the dispatcher to the
ordering controller, 891 from the dispatcher to the ingress, 588 from the
ordering controller to the dispatcher, 84 from ``s_axis_tdata``.

We left a free column of 4 um beside each region for such buffers, and
widened the west strip to 20 um and the ordering controller's to 28 um
(top_place_2).

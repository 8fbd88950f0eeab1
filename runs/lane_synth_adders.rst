lane_synth_adders
=================

The first synthesis of the lane RTL missed the 1.111 ns clock by 37 ps in
the synthesis estimate. The latest path was the round loop of an engine::

   g_engine[3].u_engine/state[103]$_DFF_P_/QN -> g_engine[3].u_engine/state[251]$_DFF_P_/D
   25 cells, 14 of them FAx1, arrival 1091 ps, required 1046 ps, slack -44.9 ps (report_checks)

The round writes its carry-save trees out as gates (``tiller_compressor``),
so synthesis mapped them as plain logic onto a string of full adders ahead
of the final carry-propagate adds. We let synthesis read such hand-written
adders back as sums and build them as one tree for the clock.

We ran four builds of the same RTL and constraints, and kept the one with
adders rebuilt at the default effort.

========================= ======= ============ ===========
build                     cells   area (um2)   estimate
========================= ======= ============ ===========
default effort            42750   6535.1       -37 ps
high effort               42074   6498.4       -27 ps
default, adders rebuilt   43210   6590.2       -17 ps
high, adders rebuilt      42738   6587.5       -19 ps
========================= ======= ============ ===========

With the rebuilt adders the latest path moved to the h + K + W add
(``state[32]`` to ``h_k_w[31]``). The estimate is not a sign-off figure:
the placed result of this netlist is in lane_place_1.

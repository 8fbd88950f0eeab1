lane_route_6
============

The lane with every pin placed from its frozen record
(``flow/scripts/frozen_pins.tcl``). The placed and the final DEF differ from
lane_route_5 only in the pins' status, FIXED where the pin placer had
written PLACED, so the layout is the same. Its GDS was streamed again, and
the whole sign-off run was repeated on it, since the top's check of its
levels needs a passing run on the same GDS::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS tiller_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of lane_route_5: setup +57.1 ps at SS, hold +5.4 ps
at FF, IR drop 0.83%, 33.8 mW. The run took 39 minutes on 3 threads beside
the top's runs.

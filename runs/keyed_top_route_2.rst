keyed_top_route_2
=================

The keyed top of keyed_top_route_1 again, with the routed ECO now holding
the ingress and scan inputs against the mean clock arrival over all levels
(``TOP_FLAT_HOLD_INPUTS``, ``flow/scripts/flat_hold.tcl``, commit
``856450f``), built by ``make keyed-top-final``. The keyed lane was rebuilt
on the way, and its final DEF, written out again by OpenROAD, is
byte-identical to the one that signed off in keyed_lane_route_2.

Cause
-----

In keyed_top_route_1 the flat timing check failed hold of the ingress
inputs at FF by 6.0 ps (``s_axis_tdata[114]``), while the top's own
sign-off held the same path at +9.4 ps. Three things made up the 15.4 ps:

- The flat reference register, nearest the mean over all levels, came
  8.7 ps before the top's own (the lanes, balanced at SS, are 4 to 9 ps
  ahead of the top's registers at FF).
- The flat timer took the faster of the AO32 cell's conditional arcs
  (16.7 ps against 23.5 ps in the sign-off timer), 6.7 ps in all.
- The flow's ECO read the constraints before extraction, so its reference
  was a memory's clock pin, 19 ps after the registers' mean at FF, and it
  judged the inputs' hold that much too well. Found with a probe of the
  routed database (reading the constraints again after extraction gave
  +3.5 ps on the path instead of +22.4 ps).

Fix
---

A first try lowered the inputs' minimum delay at the tree and global-route
stages as well. Their estimates put the top's registers 12.2 and 21.3 ps
after the mean over all levels, where extraction put them 3.0 ps after it,
and the repair at global route took setup at SS from +41.6 to +18.6 ps on
the ingress paths. That try was discarded. The kept version does it in the
routed ECO only, on extracted wires, with the constraints read again
there::

   [INFO FLW-0970] flat hold: at FF the top's registers 278.0 ps, all levels 273.5 ps; 274 inputs held 14.5 ps earlier
   [INFO FLW-0960] routed eco, mode shift: 0 setup and 204 hold endpoints under the margins

The hold repair of the shift-mode ECO then put 858 buffers on those 204
endpoints, and the ECO's route and fill were clean.

================================ ================== ==================
figure                           keyed_top_route_1  keyed_top_route_2
================================ ================== ==================
flow setup at SS, func           +41.6 ps           +21.8 ps
flow hold at FF, func            +7.0 ps            +7.0 ps
flow setup at SS, shift          +230.6 ps          +230.6 ps
cells without fill and taps      46,845             47,580
hold buffers (named hold*)       871                1,606
flat hold, port inputs, FF       -6.0 ps (FAIL)     +16.4 ps
flat setup, port inputs, SS      +71.0 ps           +39.2 ps
flat worst hold in the lanes, FF +5.6 ps            +5.6 ps
port registers from the mean     24.9 / 24.2 ps     25.0 / 24.1 ps
(SS / FF)
================================ ================== ==================

The flat figures are from our checks on the sign-off run
``build/signoff/tiller_top_keyed`` of this layout with the keyed lane's
sign-off run. That run of the whole sign-off command passed frozen, size,
structure, design, equivalence, placement, LVS, the RTL checks and the grid,
and its timing reports gave setup +45.3 ps at SS and hold +6.9 ps at FF in
mode func. It was stopped after 70 min, before its bench, DRC, IR drop and
mutants, because the bench that it ran had been replaced by the faster one
of commit ``7f71351``. The hold of the inputs now holds flat by more than the
margin aimed at, because the ECO's new reference is 19 ps earlier than the
one it had used. The price is setup of the ingress inputs at SS, which
came down to +39.2 ps flat.

The base top keeps ``TOP_FLAT_HOLD_INPUTS`` empty and its ECO's old order
(constraints read before extraction), so that it rebuilds unchanged. Its
ingress inputs held +11.0 ps flat in clean_signoff_1, so the wrong
reference did not cost it a miss, but its flow's view of the inputs' hold
rests on it.

Sign-off
--------

The same layout, rebuilt byte for byte from a clean checkout of commit
``1de0b98`` in run release_1_0, passed 29 checks of the sign-off command,
frozen, DRC, LVS and IR drop among them, and stays open only on the mutant
score of its bench::

   SIGNOFF OPEN tiller_top_keyed (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Setup +45.3 ps at SS, hold +6.9 ps at FF, IR drop 1.17% (VDD) and 1.02%
(VSS), coverage 99.8% of lines and 98.7% of branches, mutants 25 of 30 and
19 of 20 control, engine occupancy 0.982. Our checks across the keyed
levels all passed there, the key search included.

Its ECO's shift-mode and func-mode passes still read the constraints before
extraction, so apart from the inputs held by ``TOP_FLAT_HOLD_INPUTS`` on
extracted wires, this layout's ECO judged the inputs' hold from the late
reference on the memory's clock pin. The ECO of release 1.1 reads the
constraints again after extraction.

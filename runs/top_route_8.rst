top_route_8
===========

The top on the frozen RTL (``92b1dd6``) and pins, with repair keeping 20%
of slew and capacitance in hand and the routed ECO swapping weak drivers
(``099df01``). Detailed routing ended at +51.3 ps of setup at SS with 3
pins over their slew limit, which the ECO mended by three BUFx6f swaps, and
0 router violations.

The whole sign-off run, with ``--record`` (``build/signoff/tiller_top``,
2 h 24 min on 4 threads beside other runs)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    6 of 6 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 77 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  grid         7 of 7 items passed, 715 s
   PASS  rtl          6 of 6 items passed, 829 s
   PASS  lvs          7 of 7 items passed, 1243 s
   PASS  bench        16 of 16 items passed, 1708 s
   PASS  power        4 of 4 items passed, 1956 s
   PASS  parasitics   3 of 3 items passed, 2264 s
   PASS  electrical   13 of 13 items passed, 2265 s
   PASS  slack        36 of 36 items passed, 2267 s
   PASS  corners      11 of 11 items passed, 2267 s
   FAIL  ir           0 of 2 items passed, 2841 s
   PASS  coverage     3 of 3 items passed, 2955 s
   PASS  routing      5 of 5 items passed, 3380 s
   PASS  macros       19 of 19 items passed, 3651 s
   PASS  exceptions   3 of 3 items passed, 4183 s
   PASS  constrained  19 of 19 items passed, 4183 s
   PASS  clocks       16 of 16 items passed, 4184 s
   PASS  sdc          23 of 23 items passed, 4184 s
   PASS  gatesim      24 of 24 items passed, 4392 s
   FAIL  mutants      1 of 2 items passed, 8391 s
   FAIL  drc          3 of 5 items passed, 8627 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tiller_top (not signed off): 26 passed; failed: mutants, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

and the items that failed::

   fail drop/VDD: 3.7563 % (at most 1.5), 26.3 mV at u_lane1 (101.364, 133.29)
   fail drop/VSS: 4.1797 % (at most 1.5), 29.3 mV at u_lane1 (101.172, 133.29)
   fail rule/M6.W.2 282 of 'Max. vertical width of M6 : 640nm' at (237.65, 124.16) in tiller_top ...
   fail rule/V6.S.1-2-3 17746 of 'Min. spacing between V6 : 45nm' at (237.84, 126.13) in tiller_top ...
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

================================ ======================================
figure                           value
================================ ======================================
setup slack, func, SS            +62.3 ps (u_lane0/res_valid to
                                 u_order.result_digest[104])
hold slack, func and shift, FF   +6.0 ps
static IR drop                   3.76% VDD, 4.18% VSS (with the lanes'
                                 power)
power, workload                  194.2 mW, four lanes included
coverage, lines and branches     99.7% / 98.6%
mutants, all / control           83.3% / 95%
cells synthesized / placed       32,257 / 49,016
engine occupancy                 0.982
================================ ======================================

Causes and next steps:

- IR drop: this is the first run that read the lanes' own power (from
  their sign-off run) into the top's grid. See top_route_9 for straps at
  10 um, which were not enough either.
- DRC: the top's supply via stacks from M5 to M8 put V6 cuts 34 nm apart
  and M6 landing shapes 1.6 um tall, as wide as the M8 strap. The lane has
  no such stacks, since its supply ends on M5. The stacks need
  ``add_pdn_connect -cut_pitch`` and smaller arrays, and the top then a new
  layout and run; neither was made in this session.
- Mutants: the same four survivors as in every run (9, 23, 27 and 31, which
  change nothing at the ports) and mutant 29, an age-matrix bit of in-flight
  entries 5 and 26. The dispatcher admits into entries 0 to 11 only, so
  mutant 29 was set aside once, on the RTL before ``92b1dd6``, where its
  analysis took 27.8 s of CPU against a limit of 54 s (26 of 30). On the
  frozen RTL the analysis ran out of its limit in every run, here and in
  two clean-clone CI trials, one of them on an otherwise idle machine, so
  the top stands at 25 of 30, one under the bar. The miss is listed in
  ``signoff/pending``.

Our checks across the levels on this top and lane_route_6 are in
``flow/signoff/README.rst``: flat timing, SLVT share, utilization, channels,
scan shift and reset states pass; the IR split fails with the top's IR, and
the clock tree check fails on the result registers (69.8 ps from the mean
at SS against 55.55 ps).

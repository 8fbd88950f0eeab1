top_route_9
===========

An experiment on the IR drop of top_route_8, in a separate build folder and
not adopted: the top's M8 and M9 straps at 10 um instead of 20 um
(``TOP_STRAP_PITCH=10`` on the command line), on the same RTL, pins and
scripts.

In top_route_8's whole sign-off run the lanes' own power, 33.8 mW each from
their sign-off run, is drawn through the top's grid down to their M5 pins::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.7563 % (at most 1.5), 26.3 mV at u_lane1 (101.364, 133.29)
         fail drop/VSS: 4.1797 % (at most 1.5), 29.3 mV at u_lane1 (101.172, 133.29)

The earlier runs (top_route_3 and top_route_4) read the lanes as blocks
without power, so they showed the top's own drop alone. The current into
lane 1 spreads over about 1,160 via stacks from the top's M8 straps to the
lane's M5 pins (``ir/VDD.current.csv``), and the largest branch carries
2.7 mA, so the drop is spread over the via stacks and the straps rather
than at one point.

With straps at 10 um the top routed with no violation, and the sign-off
command's IR check alone (``--only ir``) read::

   FAIL  ir           0 of 2 items passed, 1451 s
         fail drop/VDD: 2.3454 % (at most 1.5), 16.4 mV at u_lane3 (101.364, 312.138)
         fail drop/VSS: 1.9164 % (at most 1.5), 13.4 mV at u_lane3 (101.172, 312.138)

The via stacks of the denser straps took tracks on M6 and M7 over the
lanes, where the sibling bus and the result buses run. After detailed
routing 76 pins were over their slew limit in mode shift, and the ECO left
41 whose drivers are not buffers. Setup was +8.0 ps at SS after the ECO.

================= ============== ==============
figure            straps 20 um   straps 10 um
================= ============== ==============
IR drop, VDD      3.76%          2.35%
IR drop, VSS      4.18%          1.92%
slew misses left  0              41
setup, SS (flow)  +51.3 ps       +8.0 ps
================= ============== ==============

Neither meets 1.5%. The next attempt has to bring more current into the
lanes without M6 and M7 over them, for example wider M5 pins in the lane's
own grid, which changes the signed-off lane.

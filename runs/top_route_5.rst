top_route_5
===========

The top with the egress fix (``m_axis_tlast`` low whenever
``m_axis_tvalid`` is low), synthesized and placed again, and with the
routed ECO repairing pins over their slew or capacitance limit. It was
stopped after the flow and not signed off.

The ECO found 12 such pins in mode shift and left 6, and in mode func it
found 6 and left 4. Setup at SS in mode func read -55.0 ps on 57 ends after
detailed routing, and the ECO took it to +0.1 ps::

   eco_func_before slow setup wns_ps -55.0 tns_ps -1281.5 failing 57
   eco_func_after slow setup wns_ps 0.1 tns_ps 0.0 failing 0

The four pins left over were the inputs of buffers that repair had put in
during the ECO, east of the node-cache column, each driven from the channel
west of it (x 185 to 225 um). Their nets carried 34 to 55 fF of wire,
because no row lies over the memories for a repeater:

===================== ====== ============
pin                   slew   wire
===================== ====== ============
load_slew37864/A      383 ps 50.1 fF
load_slew37862/A      381 ps 55.2 fF
load_slew38082/A      333 ps 48.2 fF
load_slew38289/A      333 ps 33.7 fF
===================== ====== ============

The ECO's repair is the wrong place for the scan enable nets: with a
routed block it can only buffer where rows are free, and it restructured
nets that were fine. Their slew is now repaired at the tree stage with the
case on ``scan_en`` lifted, where placement is still free (top_route_6).

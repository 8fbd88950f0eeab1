keyed_lane_route_1
==================

The first keyed lane (patch ``eco/keyed/rtl.patch``, first version), built
by ``make keyed-lane-final`` in the base lane's frozen floorplan: the same
outline, pin record, macro places, engine regions and grid as
lane_route_7. It stopped in global routing.

Synthesis and placement
-----------------------

============================== ============== ==================
figure                         base lane      keyed lane
============================== ============== ==================
synthesized cells              33,272         35,786
synthesized utilization        43.9%          47.8%
placed utilization             50.4%          54.8%
utilization after the tree     51.4%          56.1%
scan chains                    839 or 840     913 or 914
============================== ============== ==================

The floorplan check passed with the keyed target of 48% at synthesis
(``LANE_UTILIZATION=48``), every pin as at RTL freeze and the outline as
frozen. Placement and the tree stage ran without error.

Failure
-------

Global routing stopped with congestion (GRT-0116). By its report, 46% of
the die asked for more tracks than detailed routing can fill, up to 202%
near (25.1, 20.5) um, with 10,301 tracks over 115% and 273 gcell edges
short of free tracks.

The congestion report lists 11,339 crowded gcells, against 1,103 for the
base lane at the same stage, and nine in ten of them lie over the engine
regions (x from 60 to 120 um, where engine 1 sits in the middle).

Cause
-----

In this version every engine takes both 256-bit key slots and selects
between them itself, because the first block's feed-forward still reads
the key 64 cycles after the node starts. That makes 512 nets from the key
slots, most of which the placer put at x 10 to 40 um, across engines 0 and
1 to engine 2, and 768 key selects inside the engine regions. The engines
were already the lane's most crowded area, since their round loops are
wire-bound.

Next
----

The key is to be selected once, next to the slots, by the epoch bit of the
node that starts (only one node can start in a lane in a cycle), and sent to
the three engines on one 256-bit bus. Each engine then reads it only in its
start cycle and keeps the feed-forward base in a register that it already
has. This halves the nets over the engines and takes the selects out of
the engine regions. Not run here: detailed routing, timing after the tree,
and sign-off of the keyed lane.

# CLOCK TREE
# BUFx12 cells throughout, with leaf clusters of at most 30 flops within
# 40 um. The tree builder would spend skew on the data paths, and the
# registers at the ports must stay near the mean arrival, so skew is bounded.
LANE_CLOCK_BUFFERS          ?= BUFx12_ASAP7_75t_L
LANE_CLOCK_ROOT_BUFFER      ?= BUFx12_ASAP7_75t_L
LANE_CLOCK_CLUSTER_SIZE     ?= 30
LANE_CLOCK_CLUSTER_DIAMETER ?= 40
LANE_CLOCK_MAX_SKEW         ?= 30

# The staging macros' clock pins get buffers of their own after the tree.
LANE_MEMORY_CELLS       ?= fakeregfile_*
LANE_MEMORY_CLOCK_PINS  ?= rclk wclk

# The scan enable tree's levels from this one up are left to repair. The
# leaves (level 0) stay as the tree script built them.
LANE_SCAN_ENABLE_FREE_LEVEL ?= 1

# The lane's scan enable nets meet their slew limit as the tree script
# builds them (run lane_route_5).
LANE_SCAN_ENABLE_REPAIR ?= 0

# Slew and capacitance are repaired to the limits themselves.
LANE_SLEW_MARGIN ?= 0

# REPAIR
# Margins in ps at both corners, kept at the tree and at global routing for
# what the detailed routes add.
LANE_SETUP_MARGIN ?= 10
LANE_HOLD_MARGIN  ?= 5

# ROUTING
# Signals on M2 to M5 and clocks on M4 and M5, as for placement in
# config.mk. The supply stays on M1, M2 and M5.
LANE_SIGNAL_LAYERS    ?= M2-M5
LANE_CLOCK_LAYERS     ?= M4-M5
LANE_ROUTE_ADJUSTMENT ?= 0.25
LANE_ROUTE_THREADS    ?= 8

# FILL
LANE_FILL_CELLS ?= $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ROUTED ECO
# Endpoints with less slack than this, in ps, are mended on the routed
# database.
LANE_ECO_SETUP_MARGIN ?= 0
LANE_ECO_HOLD_MARGIN  ?= 0

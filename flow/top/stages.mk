# CLOCK TREE
# As in the lane. The lanes stay on the tree as sinks. The tree builder
# balances them by the latest register of their views, so each lane's clock
# pin then gets buffers until the mean arrival at its registers, from the
# latency file written with the views, meets that at the top's registers.
TOP_CLOCK_BUFFERS          ?= BUFx12_ASAP7_75t_L
TOP_CLOCK_ROOT_BUFFER      ?= BUFx12_ASAP7_75t_L
TOP_CLOCK_CLUSTER_SIZE     ?= 30
TOP_CLOCK_CLUSTER_DIAMETER ?= 40
TOP_CLOCK_MAX_SKEW         ?= 30

# The memories' clock pins get buffers of their own after the tree. The
# FIFO's register file has one pin on each clock.
TOP_MEMORY_CELLS      ?= fakeram* fakeregfile_*
TOP_MEMORY_CLOCK_PINS ?= clk rclk wclk

# The whole scan enable tree is left to repair. Some of its leaves drive
# flops far apart, whose SE pins saw up to 0.47 ns of slew at SS (run
# top_route_2).
TOP_SCAN_ENABLE_FREE_LEVEL ?= 0

# The top's scan enable nets are repaired for slew in mode shift at the
# tree stage (run top_route_4).
TOP_SCAN_ENABLE_REPAIR ?= 1

# Repair keeps 20% of slew and capacitance in hand. After detailed routing,
# nets over the node-cache column, where no row takes a repeater, were up to
# 92 ps over the slew limit of 320 ps, and a leaf of the scan enable tree
# 80 um tall 41 ps over it (run top_route_7).
TOP_SLEW_MARGIN ?= 20

# REPAIR
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN  ?= 5

# FLAT HOLD OF THE INPUTS
# With TOP_FLAT_HOLD_INPUTS set, the routed ECO holds these inputs against
# the mean clock arrival over all levels at FF as well (flat_hold.tcl). The
# base top held +11.0 ps flat on its inputs without it (run
# clean_signoff_1) and keeps it empty, so that its databases rebuild
# unchanged. The keyed top sets it (eco/keyed.mk). The margin covers the
# register that the flat timing takes as its reference, which came 8.7 ps
# before the top's where the means stood 5.0 ps apart (run
# keyed_top_route_1), and the difference between the flow's extraction and
# the sign-off's.
TOP_FLAT_HOLD_INPUTS ?=
TOP_FLAT_HOLD_MARGIN ?= 10

# ROUTING
# Signals on M2 to M7 and clocks on M4 to M7, as for placement in
# config.mk. The supply takes M1, M2, M5, M8 and M9.
TOP_SIGNAL_LAYERS    ?= M2-M7
TOP_CLOCK_LAYERS     ?= M4-M7
TOP_ROUTE_ADJUSTMENT ?= 0.25
TOP_ROUTE_THREADS    ?= 8

# FILL
TOP_FILL_CELLS ?= $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ROUTED ECO
TOP_ECO_SETUP_MARGIN ?= 0
TOP_ECO_HOLD_MARGIN  ?= 0

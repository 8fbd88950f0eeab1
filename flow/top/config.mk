# DESIGN
export DESIGN_NAME     = tiller_top
export DESIGN_NICKNAME = tiller_top
export PLATFORM        = asap7
export SDC_FILE        = flow/constraints/tiller_top.func.sdc

# LIBRARIES
# The lanes come in as blocks, with the LEF and the slow view written from
# the placed lane.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export LANE_VIEWS     ?= build/lane/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_VIEWS)/tiller_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/tiller_lane_SS.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export TOP_CORE_MARGIN   ?= 2.16
# The outline that the columns gave at RTL freeze, and the pins' record.
export TOP_DIE_SIZE      ?= 274.806 360.450
export TOP_PIN_RECORD    ?= flow/top/frozen_pins.txt
export TOP_MACRO_HALO    ?= 2.0
export TOP_LANE_CHANNEL  ?= 10.0
export TOP_CACHE_CHANNEL ?= 4.0
export TOP_WEST_WIDTH    ?= 20.0
export TOP_ORDER_WIDTH   ?= 28.0
export TOP_BUFFER_COLUMN ?= 4.0
export PRE_FLOORPLAN_TCL  = flow/scripts/top_outline.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
# M1 carries the cells' pins and rails, so routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# MACROS AND REGIONS
export MACRO_PLACE_HALO     = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_X    = $(TOP_MACRO_HALO)
# Half of TOP_LANE_CHANNEL above and below every macro, so that the
# channels between the lanes keep no rows and carry wires only.
export MACRO_ROWS_HALO_Y    = 5.0
export MACRO_PLACEMENT_TCL  = flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/top_regions.tcl

# POWER
export PDN_TCL         = flow/scripts/top_pdn.tcl
export POST_PDN_TCL    = flow/scripts/check_supply.tcl
# M9 straps carry no signal below them, so they stand at 10 um to keep the
# M8 straps' runs to the lanes short.
export TOP_STRAP_PITCH ?= 10.0

# PINS
export PRE_IO_PLACEMENT_TCL = flow/scripts/top_pins.tcl
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5

# SCAN
# The top's chains run through the lanes, u_lane0 to u_lane3, as the RTL
# joins them, and then through the top's own flops.
export SCAN_CHAINS        = 8
export SCAN_SERPENTINE_UM = 4.0
export SCAN_OUT_BUFFER    = BUFx2_ASAP7_75t_L
export SCAN_HEAD_INSTANCE = u_lane3
export SCAN_LEAD_CLOCK    = cclk
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/scripts/scan_enable_tree.tcl

# PLACEMENT AND REPAIR
export PLACE_DENSITY      ?= 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 1

# CHECKS
export TOP_MAX_CHANNEL ?= 12
export TOP_SLVT_SHARE  ?= 28

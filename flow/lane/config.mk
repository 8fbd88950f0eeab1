# DESIGN
export DESIGN_NAME     = tiller_lane
export DESIGN_NICKNAME = tiller_lane
export PLATFORM        = asap7
export SYNTH_NETLIST_FILES ?= build/lane/synth/tiller_lane.v
export SDC_FILE        = flow/constraints/tiller_lane.func.sdc

# LIBRARIES
# Slow corner for every step, with all three thresholds. LVT comes first and
# gives the flops, the taps and the clock buffers.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline followed the synthesized area (flow/scripts/lane_outline.tcl)
# until RTL freeze, at 44% of the core and an aspect of 0.5. It is frozen
# at the size that this gave, and the pins at their record.
export LANE_UTILIZATION ?= 44
export LANE_ASPECT      ?= 0.5
export LANE_CORE_MARGIN ?= 1.08
export LANE_DIE_SIZE    ?= 156.492 79.380
export LANE_PIN_RECORD  ?= flow/lane/frozen_pins.txt
export PRE_FLOORPLAN_TCL  = flow/scripts/lane_outline.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
# M1 carries the cells' pins and rails, so routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# MACROS AND REGIONS
export LANE_MACRO_HALO      ?= 2.0
export LANE_MACRO_STAGGER   ?= 12.0
export MACRO_PLACE_HALO      = $(LANE_MACRO_HALO) $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_X     = $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_Y     = $(LANE_MACRO_HALO)
export MACRO_PLACEMENT_TCL   = flow/scripts/lane_macros.tcl
export POST_MACRO_PLACE_TCL  = flow/scripts/lane_regions.tcl
export LANE_ENGINE_REGEX    ?= ^([^.]*engine[^.]*)\.
export LANE_REGION_CHANNEL  ?= 3.0
export LANE_RESULT_COLUMN   ?= 8.0
export LANE_REGION_MAX_FILL ?= 0.75

# POWER
export PDN_TCL         = flow/scripts/lane_pdn.tcl
export POST_PDN_TCL    = flow/scripts/check_supply.tcl
export LANE_STRAP_PITCH ?= 5.4

# PINS
export PRE_IO_PLACEMENT_TCL = flow/scripts/lane_pins.tcl
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export LANE_PIN_TRACKS ?= 2
export PLACE_PINS_ARGS = -min_distance $(LANE_PIN_TRACKS) -min_distance_in_tracks

# SCAN
export SCAN_CHAINS        = 8
export SCAN_SERPENTINE_UM = 4.0
export SCAN_OUT_BUFFER    = BUFx2_ASAP7_75t_L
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
export LANE_MAX_PLACED_UTILIZATION ?= 65
export LANE_OPEN_SPAN ?= 30
export LANE_SLVT_SHARE ?= 28

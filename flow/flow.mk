# TOOL RULES
# The top-level Makefile may have read them already.
ifndef TOOL_THREADS
include tools/tools.mk
endif

LANE_BUILD := build/lane
LANE_RTL ?= rtl/tiller_pkg.sv rtl/common/tiller_clock_gate.sv rtl/common/tiller_regfile_64x64.sv \
	$(sort $(wildcard rtl/lane/*.sv))
LANE_NETLIST := $(LANE_BUILD)/synth/tiller_lane.v
LANE_SDC := flow/constraints/tiller_lane.func.sdc
LANE_CONSTRAINTS := $(wildcard flow/constraints/tiller_lane.*.sdc)
LANE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
LANE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LANE_KEEP_MODULES ?= tiller_engine
LANE_LAYOUT := $(LANE_BUILD)/layout
LANE_RESULTS := $(LANE_LAYOUT)/results/asap7/tiller_lane/base
LANE_PLACED_DB := $(LANE_RESULTS)/3_6_place_repair_timing.odb
LANE_PLACED_DEF := $(LANE_BUILD)/tiller_lane.placed.def
LANE_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_6_place_repair_timing
LANE_FLOW_SCRIPTS := flow/lane/config.mk $(addprefix flow/scripts/,lane_outline.tcl scan_swap.tcl lane_macros.tcl \
	lane_regions.tcl lane_pdn.tcl check_supply.tcl lane_pins.tcl scan_stitch.tcl scan_enable_tree.tcl write_stage_def.tcl)

.PHONY: lane-synth lane-place lane-early lane-eqcheck lane-floorplan-check lane-image

# SYNTHESIS
lane-synth: $(LANE_NETLIST)
$(LANE_NETLIST): $(LANE_RTL) $(LANE_CONSTRAINTS) tools/synth.tcl
	$(call synthesize,tiller_lane,$(LANE_BUILD)/synth,$(LANE_RTL),$(LANE_SDC),$(LANE_MACRO_LIBS),$(LANE_MACRO_LEFS),$(LANE_KEEP_MODULES))

# PLACEMENT
# Floorplan, macros, regions, grid, scan, global placement and repair, with
# a database for each step and a DEF of the main ones. The check of the
# placed design then fails the target on a gap in the constraints, an
# illegal placement or macro, or a supply pin off the grid.
lane-place: $(LANE_PLACED_DEF) $(LANE_BUILD)/check_placed.rpt
$(LANE_PLACED_DEF): $(LANE_NETLIST) $(LANE_CONSTRAINTS) $(LANE_FLOW_SCRIPTS)
	rm -rf $(LANE_LAYOUT) $(LANE_BUILD)/stages
	$(call run_layout,flow/lane/config.mk,$(LANE_LAYOUT),tiller_lane,$(LANE_NETLIST),$(LANE_SDC),place place_repair_timing)
	mkdir -p $(LANE_BUILD)/stages
	for stage in $(LANE_STAGES); do \
	  STAGE_DB=$(LANE_RESULTS)/$$stage.odb STAGE_DEF=$(LANE_BUILD)/stages/$$stage.def \
	    $(call layout_script,flow/scripts/write_stage_def.tcl,$(LANE_BUILD)/stages/$$stage.log); \
	done
	cp $(LANE_BUILD)/stages/3_6_place_repair_timing.def $@

$(LANE_BUILD)/check_placed.rpt: $(LANE_PLACED_DEF) flow/checks/check_placed.tcl
	rm -f $@
	CHECK_DB=$(LANE_PLACED_DB) CHECK_SDC=$(LANE_SDC) CHECK_REPORT=$@ \
	  CHECK_TIMING=$(LANE_BUILD)/timing.txt CHECK_PATHS=$(LANE_BUILD)/paths.txt \
	  CHECK_LIBS="$(SLOW_LIBS) $(LANE_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/checks/check_placed.tcl,$(LANE_BUILD)/check_placed.log)

# VIEWS
# The placed lane as a block for the top: its LEF and a timing view for each
# corner, each written in a session of its own.
LANE_VIEWS := $(LANE_BUILD)/views
LANE_CORNERS := SS TT FF
.PHONY: lane-views
lane-views: $(LANE_VIEWS)/tiller_lane.lef
$(LANE_VIEWS)/tiller_lane.lef: $(LANE_PLACED_DEF) $(LANE_CONSTRAINTS) flow/scripts/lane_views.tcl
	mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(LANE_PLACED_DB) VIEW_SDC=$(LANE_SDC) VIEW_NAME=tiller_lane \
	    VIEW_MACRO_LIBS="$(LANE_MACRO_LIBS)" VIEW_LIB=$(LANE_VIEWS)/tiller_lane_$$corner.lib \
	    VIEW_LEF=$$([ $$corner = SS ] && echo $(LANE_VIEWS)/tiller_lane.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/scripts/lane_views.tcl,$(LANE_VIEWS)/$$corner.log); \
	done

# EARLY SIGN-OFF
lane-early: $(LANE_PLACED_DEF)
	signoff run signoff/tiller_lane.toml --early $(LANE_PLACED_DEF) --out build/signoff/tiller_lane.early

# EQUIVALENCE
lane-eqcheck: $(LANE_PLACED_DEF)
	$(call check_equivalence,tiller_lane,$(LANE_BUILD)/equivalence,$(abspath $(LANE_RTL)),$(LANE_PLACED_DB),$(LANE_MACRO_LIBS),$(LANE_BUILD)/synth/stages)

# FLOORPLAN CHECK
LANE_FLOORPLAN_CHECK = CHECK_CONFIG=flow/lane/config.mk CHECK_NETLIST=$(LANE_NETLIST) CHECK_LEFS="$(LANE_MACRO_LEFS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -exit -no_init -threads $(TOOL_THREADS) flow/checks/check_floorplan.tcl

lane-floorplan-check: $(LANE_PLACED_DEF)
	CHECK_DEF=$(LANE_PLACED_DEF) $(LANE_FLOORPLAN_CHECK) > $(LANE_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|floorplan check)' $(LANE_BUILD)/check_floorplan.log; exit $$status

# CHECKS ON BAD INPUTS
# Each of the project's own checks must fail on a copy that breaks one of
# its rules: the lane's floorplan check on a lane whose north macro is turned
# back to R0, the placed design check on constraints that name a missing
# port, and the top's floorplan check on a top whose u_lane2 has left the
# lane column.
.PHONY: checks-fail lane-floorplan-check-fails lane-placed-check-fails top-floorplan-check-fails
checks-fail: lane-floorplan-check-fails lane-placed-check-fails top-floorplan-check-fails

lane-floorplan-check-fails: $(LANE_PLACED_DEF)
	mkdir -p $(LANE_BUILD)/bad
	sed -E '/stage_north[^ ]* fakeregfile_64x64/ s/\) FN ;/) N ;/' $(LANE_PLACED_DEF) > $(LANE_BUILD)/bad/rotated_macro.def
	if CHECK_DEF=$(LANE_BUILD)/bad/rotated_macro.def $(LANE_FLOORPLAN_CHECK) > $(LANE_BUILD)/bad/rotated_macro.log 2>&1; then \
	  echo "the floorplan check passed a rotated macro"; exit 1; fi
	grep -E '^FAIL: macros: .*stage_north.* is R0' $(LANE_BUILD)/bad/rotated_macro.log

lane-placed-check-fails: $(LANE_PLACED_DEF)
	mkdir -p $(LANE_BUILD)/bad
	sed -e 's/get_ports {job_\* rst_n}/get_ports {job_* rst_n reset_n}/' $(LANE_SDC) > $(LANE_BUILD)/bad/missing_port.sdc
	if CHECK_DB=$(LANE_PLACED_DB) CHECK_SDC=$(LANE_BUILD)/bad/missing_port.sdc CHECK_REPORT=$(LANE_BUILD)/bad/missing_port.rpt \
	  CHECK_TIMING=$(LANE_BUILD)/bad/timing.txt CHECK_PATHS=$(LANE_BUILD)/bad/paths.txt \
	  CHECK_LIBS="$(SLOW_LIBS) $(LANE_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_status,flow/checks/check_placed.tcl,$(LANE_BUILD)/bad/missing_port.log); then \
	  echo "the placed design check passed a constraint that matches nothing"; exit 1; fi
	grep -E "^constraints: .*'reset_n' not found" $(LANE_BUILD)/bad/missing_port.rpt

# PICTURE
lane-image: $(LANE_PLACED_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE_PLACED_DEF) IMAGE_FILE=doc/images/tiller_lane_placed.png \
	  IMAGE_LEFS="$(LANE_MACRO_LEFS)" IMAGE_RESOLUTION=0.1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init flow/scripts/save_image.tcl > $(LANE_BUILD)/image.log 2>&1

# TOP
# The top is built on the placed lane: its LEF and timing views stand in for
# the four lane instances.
TOP_BUILD := build/top
TOP_RTL ?= rtl/tiller_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST := $(TOP_BUILD)/synth/tiller_top.v
TOP_SDC := flow/constraints/tiller_top.func.sdc
TOP_CONSTRAINTS := $(wildcard flow/constraints/tiller_top.*.sdc)
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/tiller_lane_SS.lib
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_VIEWS)/tiller_lane.lef
TOP_KEEP_MODULES ?= tiller_ingress tiller_dispatch tiller_order
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_RESULTS := $(TOP_LAYOUT)/results/asap7/tiller_top/base
TOP_PLACED_DB := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_PLACED_DEF := $(TOP_BUILD)/tiller_top.placed.def
TOP_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_6_place_repair_timing
TOP_FLOW_SCRIPTS := flow/top/config.mk $(addprefix flow/scripts/,top_outline.tcl scan_swap.tcl top_macros.tcl \
	top_regions.tcl top_pdn.tcl check_supply.tcl top_pins.tcl scan_stitch.tcl scan_enable_tree.tcl write_stage_def.tcl)

.PHONY: top-synth top-place top-early top-floorplan-check

top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl $(LANE_VIEWS)/tiller_lane.lef
	$(call synthesize,tiller_top,$(TOP_BUILD)/synth,$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_KEEP_MODULES))

# Floorplan, macros, regions, grid, scan, global placement and repair.
top-place: $(TOP_PLACED_DEF) $(TOP_BUILD)/check_placed.rpt
$(TOP_PLACED_DEF): $(TOP_NETLIST) $(TOP_CONSTRAINTS) $(TOP_FLOW_SCRIPTS)
	rm -rf $(TOP_LAYOUT) $(TOP_BUILD)/stages
	$(call run_layout,flow/top/config.mk,$(TOP_LAYOUT),tiller_top,$(TOP_NETLIST),$(TOP_SDC),place place_repair_timing)
	mkdir -p $(TOP_BUILD)/stages
	for stage in $(TOP_STAGES); do \
	  STAGE_DB=$(TOP_RESULTS)/$$stage.odb STAGE_DEF=$(TOP_BUILD)/stages/$$stage.def \
	    $(call layout_script,flow/scripts/write_stage_def.tcl,$(TOP_BUILD)/stages/$$stage.log); \
	done
	cp $(TOP_BUILD)/stages/3_6_place_repair_timing.def $@

$(TOP_BUILD)/check_placed.rpt: $(TOP_PLACED_DEF) flow/checks/check_placed.tcl
	rm -f $@
	CHECK_DB=$(TOP_PLACED_DB) CHECK_SDC=$(TOP_SDC) CHECK_REPORT=$@ \
	  CHECK_TIMING=$(TOP_BUILD)/timing.txt CHECK_PATHS=$(TOP_BUILD)/paths.txt \
	  CHECK_LIBS="$(SLOW_LIBS) $(TOP_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/checks/check_placed.tcl,$(TOP_BUILD)/check_placed.log)

TOP_FLOORPLAN_CHECK = CHECK_CONFIG=flow/top/config.mk CHECK_NETLIST=$(TOP_NETLIST) CHECK_LEFS="$(TOP_MACRO_LEFS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -exit -no_init -threads $(TOOL_THREADS) flow/checks/check_top_floorplan.tcl

top-floorplan-check: $(TOP_PLACED_DEF)
	CHECK_DEF=$(TOP_PLACED_DEF) $(TOP_FLOORPLAN_CHECK) > $(TOP_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|floorplan check)' $(TOP_BUILD)/check_floorplan.log; exit $$status

top-early: $(TOP_PLACED_DEF)
	signoff run signoff/tiller_top.toml --early $(TOP_PLACED_DEF) --out build/signoff/tiller_top.early

# The top's floorplan check on a bad input, for checks-fail.
top-floorplan-check-fails: $(TOP_PLACED_DEF)
	mkdir -p $(TOP_BUILD)/bad
	awk '/^ *- u_lane2 tiller_lane/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " x + 5000 " ") } { print }' $(TOP_PLACED_DEF) > $(TOP_BUILD)/bad/moved_lane.def
	if CHECK_DEF=$(TOP_BUILD)/bad/moved_lane.def $(TOP_FLOORPLAN_CHECK) > $(TOP_BUILD)/bad/moved_lane.log 2>&1; then \
	  echo "the top floorplan check passed a lane out of its column"; exit 1; fi
	grep -E '^FAIL: lanes: not in one column' $(TOP_BUILD)/bad/moved_lane.log

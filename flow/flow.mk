# TOOL RULES
# The top-level Makefile may have read them already.
ifndef TOOL_THREADS
include tools/tools.mk
endif

# RTL_ROOT names the folder that holds rtl/: the checkout itself, or the
# patched copy of a revision built by an ECO.
LANE_BUILD := build/lane
LANE_RTL ?= $(RTL_ROOT)rtl/tiller_pkg.sv $(RTL_ROOT)rtl/common/tiller_clock_gate.sv \
	$(RTL_ROOT)rtl/common/tiller_regfile_64x64.sv $(sort $(wildcard $(RTL_ROOT)rtl/lane/*.sv))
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
LANE_FLOW_SCRIPTS := flow/lane/config.mk $(wildcard flow/lane/frozen_pins.txt) $(addprefix flow/scripts/,lane_outline.tcl scan_swap.tcl \
	lane_macros.tcl lane_regions.tcl lane_pdn.tcl check_supply.tcl lane_pins.tcl frozen_pins.tcl scan_stitch.tcl \
	scan_enable_tree.tcl write_stage_def.tcl)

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

# CLOCK TREE TO GDS
# Each stage is a session of its own on the database of the stage before:
# clock tree and repair, global route and repair, detailed route, fill, and
# the routed ECO. A stage keeps its database among the layout results and a
# DEF under the level's stages folder. Its input record holds the checksums
# of its inputs and its settings, and is rewritten only when these change,
# so a stage runs again when the content of an input changes, not its date.
include flow/lane/stages.mk flow/top/stages.mk

# The fast corner's Liberty of the three thresholds. RVT's SIMPLE library
# ships twice with the same content, so only the first file is read.
FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz))) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

.PHONY: FORCE
FORCE:

# $(1) record, $(2) input files, $(3) settings
define input_record
	@mkdir -p $(dir $(1))
	@{ md5sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

LAYOUT_STAGE_SCRIPTS := $(addprefix flow/scripts/,layout_corners.tcl layout_report.tcl flat_hold.tcl)

# The settings that every stage of a level gets. $(1) level (LANE or TOP)
layout_stage_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SDC=$($(1)_SDC) LAYOUT_REPORTS=$($(1)_REPORTS) \
	LAYOUT_SLOW_LIBS="$(SLOW_LIBS) $($(1)_SLOW_MACRO_LIBS)" LAYOUT_FAST_LIBS="$(FAST_LIBS) $($(1)_FAST_MACRO_LIBS)" \
	LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" LAYOUT_SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) \
	LAYOUT_CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) LAYOUT_FLAT_HOLD_INPUTS="$($(1)_FLAT_HOLD_INPUTS)" \
	LAYOUT_FLAT_HOLD_MARGIN=$($(1)_FLAT_HOLD_MARGIN) LAYOUT_FAST_BLOCK_LATENCY=$($(1)_FAST_BLOCK_LATENCY)

# The settings of each stage. $(1) level
layout_cts_settings = LAYOUT_CLOCK_BUFFERS="$($(1)_CLOCK_BUFFERS)" LAYOUT_CLOCK_ROOT_BUFFER=$($(1)_CLOCK_ROOT_BUFFER) \
	LAYOUT_CLOCK_CLUSTER_SIZE=$($(1)_CLOCK_CLUSTER_SIZE) LAYOUT_CLOCK_CLUSTER_DIAMETER=$($(1)_CLOCK_CLUSTER_DIAMETER) \
	LAYOUT_CLOCK_MAX_SKEW=$($(1)_CLOCK_MAX_SKEW) LAYOUT_MEMORY_CELLS="$($(1)_MEMORY_CELLS)" \
	LAYOUT_MEMORY_CLOCK_PINS="$($(1)_MEMORY_CLOCK_PINS)" LAYOUT_SCAN_ENABLE_FREE_LEVEL=$($(1)_SCAN_ENABLE_FREE_LEVEL) \
	LAYOUT_SCAN_ENABLE_REPAIR=$($(1)_SCAN_ENABLE_REPAIR) LAYOUT_SLEW_MARGIN=$($(1)_SLEW_MARGIN) \
	LAYOUT_SETUP_MARGIN=$($(1)_SETUP_MARGIN) LAYOUT_HOLD_MARGIN=$($(1)_HOLD_MARGIN) \
	LAYOUT_BLOCK_LATENCY=$($(1)_BLOCK_LATENCY)
layout_grt_settings = LAYOUT_ROUTE_ADJUSTMENT=$($(1)_ROUTE_ADJUSTMENT) \
	LAYOUT_SCAN_ENABLE_REPAIR=$($(1)_SCAN_ENABLE_REPAIR) LAYOUT_SLEW_MARGIN=$($(1)_SLEW_MARGIN) \
	LAYOUT_SETUP_MARGIN=$($(1)_SETUP_MARGIN) LAYOUT_HOLD_MARGIN=$($(1)_HOLD_MARGIN)
layout_fill_settings = LAYOUT_FILL_CELLS="$($(1)_FILL_CELLS)"
layout_eco_settings = LAYOUT_ECO_SETUP_MARGIN=$($(1)_ECO_SETUP_MARGIN) LAYOUT_ECO_HOLD_MARGIN=$($(1)_ECO_HOLD_MARGIN) \
	LAYOUT_FILL_CELLS="$($(1)_FILL_CELLS)"

# $(1) level, $(2) stage, $(3) script, $(4) database of the stage before,
# $(5) settings, $(6) threads
define layout_stage
$($(1)_RESULTS)/$(2).odb: $($(1)_BUILD)/stages/$(2).inputs
	@mkdir -p $($(1)_REPORTS)
	@echo "$($(1)_BUILD) $(2): flow/scripts/$(3)"
	@$(call layout_stage_env,$(1)) $(5) LAYOUT_IN=$(4) LAYOUT_OUT=$$@ LAYOUT_DEF=$($(1)_BUILD)/stages/$(2).def \
	  $$(call layout_script,flow/scripts/$(3),$($(1)_BUILD)/stages/$(2).log,$(6))

$($(1)_BUILD)/stages/$(2).inputs: $(4) flow/scripts/$(3) $(LAYOUT_STAGE_SCRIPTS) $($(1)_CONSTRAINTS) $($(1)_STAGE_INPUTS) \
	  $($(1)_EXTRA_INPUTS_$(2)) FORCE
	$$(call input_record,$$@,$(4) flow/scripts/$(3) $(LAYOUT_STAGE_SCRIPTS) $($(1)_CONSTRAINTS) $($(1)_STAGE_INPUTS) \
	  $($(1)_EXTRA_INPUTS_$(2)),$(call layout_stage_env,$(1)) $(5))
endef

# The stages of a level. The routed ECO runs in mode shift first, whose
# links between the top's clocks need hold repair, then in mode func, with
# the level's ECO_SCRIPT (release 1.1's keyed top reads its constraints
# again after extraction).
# $(1) level, $(2) placed database
define layout_stages
$(eval $(call layout_stage,$(1),4_cts,layout_cts.tcl,$(2),$(call layout_cts_settings,$(1))))
$(eval $(call layout_stage,$(1),5_1_grt,layout_grt.tcl,$($(1)_RESULTS)/4_cts.odb,$(call layout_grt_settings,$(1))))
$(eval $(call layout_stage,$(1),5_2_route,layout_route.tcl,$($(1)_RESULTS)/5_1_grt.odb,,$($(1)_ROUTE_THREADS)))
$(eval $(call layout_stage,$(1),5_3_fillcell,layout_fill.tcl,$($(1)_RESULTS)/5_2_route.odb,$(call layout_fill_settings,$(1))))
$(eval $(call layout_stage,$(1),6_1_shift_eco,$(or $($(1)_ECO_SCRIPT),layout_eco.tcl),$($(1)_RESULTS)/5_3_fillcell.odb,$(call layout_eco_settings,$(1)) \
	LAYOUT_MODE=shift LAYOUT_SDC=$($(1)_SHIFT_SDC)))
$(eval $(call layout_stage,$(1),6_final,$(or $($(1)_ECO_SCRIPT),layout_eco.tcl),$($(1)_RESULTS)/6_1_shift_eco.odb,$(call layout_eco_settings,$(1)) \
	LAYOUT_MODE=func))
endef

# LANE STAGES
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_SHIFT_SDC := flow/constraints/tiller_lane.shift.sdc
LANE_SLOW_MACRO_LIBS := $(LANE_MACRO_LIBS)
LANE_FAST_MACRO_LIBS := $(LANE_MACRO_LIBS)
$(LANE_PLACED_DB): $(LANE_PLACED_DEF) ;
$(eval $(call layout_stages,LANE,$(LANE_PLACED_DB)))

.PHONY: lane-cts lane-grt lane-route lane-final lane-timing lane-signoff lane-routed-image
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_2_route.odb

# FINAL LAYOUT
# The routed ECO's DEF is the final layout. The stock flow's GDS step
# streams it with the cells' layouts, which leaves the staging macros empty.
LANE_FINAL_DB := $(LANE_RESULTS)/6_final.odb
LANE_FINAL_DEF := $(LANE_BUILD)/tiller_lane.final.def
LANE_GDS := $(LANE_BUILD)/tiller_lane.gds
lane-final: $(LANE_GDS) lane-timing

# The final DEF is copied only when its content changed, so that a stage run
# again with the same result streams no new GDS.
$(LANE_FINAL_DEF): $(LANE_FINAL_DB)
	cmp -s $(LANE_BUILD)/stages/6_final.def $@ || { cp $(LANE_BUILD)/stages/6_final.def $(LANE_RESULTS)/6_final.def && \
	  cp $(LANE_BUILD)/stages/6_final.def $@; }

$(LANE_GDS): $(LANE_FINAL_DEF)
	rm -f $(LANE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(LANE_LAYOUT) \
	  do-gds > $(LANE_BUILD)/gds.log 2>&1 || { tail -20 $(LANE_BUILD)/gds.log; exit 1; }
	cp $(LANE_RESULTS)/6_final.gds $@

# Slack of both modes at both corners on the final layout, from extracted
# wires: build/lane/reports/MODE.timing and the worst paths beside it.
lane-timing: $(LANE_REPORTS)/func.timing $(LANE_REPORTS)/shift.timing
$(LANE_REPORTS)/%.timing: $(LANE_FINAL_DB) flow/constraints/tiller_lane.%.sdc flow/scripts/layout_timing.tcl
	@echo "timing of mode $*"
	@$(call layout_stage_env,LANE) LAYOUT_SDC=flow/constraints/tiller_lane.$*.sdc LAYOUT_MODE=$* LAYOUT_IN=$(LANE_FINAL_DB) \
	  $(call layout_script,flow/scripts/layout_timing.tcl,$(LANE_REPORTS)/$*.log)

# SIGN-OFF
# The top's check of its levels reads the lane's run in its default folder.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_THREADS ?= $(TOOL_THREADS)
LANE_SIGNOFF_CONFIG ?= signoff/tiller_lane.toml
lane-signoff: $(LANE_GDS)
	signoff run $(LANE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(LANE_SIGNOFF_OUT)

# ROUTED PICTURE
lane-routed-image: $(LANE_FINAL_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE_FINAL_DEF) IMAGE_FILE=doc/images/tiller_lane_routed.png \
	  IMAGE_LEFS="$(LANE_MACRO_LEFS)" IMAGE_RESOLUTION=0.1 IMAGE_HIDDEN="M1 V1" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init flow/scripts/save_image.tcl > $(LANE_BUILD)/routed_image.log 2>&1

# VIEWS
# The routed lane as a block for the top: its LEF and a timing view for each
# corner from extracted wires, each written in a session of its own.
LANE_VIEWS := $(LANE_BUILD)/views
LANE_CORNERS := SS TT FF
LANE_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/tiller_lane_$(corner).lib \
	$(LANE_VIEWS)/tiller_lane_$(corner).latency)
$(LANE_VIEW_FILES): $(LANE_VIEWS)/tiller_lane.lef ;
.PHONY: lane-views
lane-views: $(LANE_VIEWS)/tiller_lane.lef
$(LANE_VIEWS)/tiller_lane.lef: $(LANE_FINAL_DEF) $(LANE_CONSTRAINTS) flow/scripts/block_views.tcl
	mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(LANE_FINAL_DB) VIEW_SDC=$(LANE_SDC) VIEW_NAME=tiller_lane \
	    VIEW_MACRO_LIBS="$(LANE_MACRO_LIBS)" VIEW_LIB=$(LANE_VIEWS)/tiller_lane_$$corner.lib \
	    VIEW_LATENCY=$(LANE_VIEWS)/tiller_lane_$$corner.latency \
	    VIEW_LEF=$$([ $$corner = SS ] && echo $(LANE_VIEWS)/tiller_lane.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/scripts/block_views.tcl,$(LANE_VIEWS)/$$corner.log); \
	done

# EARLY SIGN-OFF
# Two cores, since it runs beside the layout steps in CI.
EARLY_THREADS ?= 2
lane-early: $(LANE_PLACED_DEF)
	signoff run $(LANE_SIGNOFF_CONFIG) -j $(EARLY_THREADS) --early $(LANE_PLACED_DEF) --out $(LANE_SIGNOFF_OUT).early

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
checks-fail: lane-floorplan-check-fails lane-placed-check-fails top-floorplan-check-fails lane-frozen-pins-fails

lane-floorplan-check-fails: $(LANE_PLACED_DEF)
	mkdir -p $(LANE_BUILD)/bad
	sed -E '/stage_north[^ ]* fakeregfile_64x64/ s/\) FN ;/) N ;/' $(LANE_PLACED_DEF) > $(LANE_BUILD)/bad/rotated_macro.def
	if CHECK_DEF=$(LANE_BUILD)/bad/rotated_macro.def $(LANE_FLOORPLAN_CHECK) > $(LANE_BUILD)/bad/rotated_macro.log 2>&1; then \
	  echo "the floorplan check passed a rotated macro"; exit 1; fi
	grep -E '^FAIL: macros: .*stage_north.* is R0' $(LANE_BUILD)/bad/rotated_macro.log

# The frozen pin check on a lane whose rst_n pin has moved one row north.
lane-frozen-pins-fails: $(LANE_PLACED_DEF)
	mkdir -p $(LANE_BUILD)/bad
	awk '/^    - rst_n \+ NET/ { pin = 1 } pin && /\+ (PLACED|FIXED)/ { match($$0, /\( [0-9]+ [0-9]+ \)/); \
	  split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " xy[2] + 270 " )"); pin = 0 } \
	  { print }' $(LANE_PLACED_DEF) > $(LANE_BUILD)/bad/moved_pin.def
	if CHECK_DEF=$(LANE_BUILD)/bad/moved_pin.def $(LANE_FLOORPLAN_CHECK) > $(LANE_BUILD)/bad/moved_pin.log 2>&1; then \
	  echo "the floorplan check passed a moved pin"; exit 1; fi
	grep -E '^FAIL: frozen pins: 1 differ, first .*rst_n' $(LANE_BUILD)/bad/moved_pin.log

# FROZEN PIN RECORDS
# Written once at RTL freeze from the placed blocks, with the record removed
# first, and committed. From then on the pin scripts place every pin from
# its record, and the floorplan checks hold every layout to it.
.PHONY: lane-pin-record top-pin-record
lane-pin-record: $(LANE_PLACED_DEF)
	CHECK_DEF=$(LANE_PLACED_DEF) PIN_RECORD=flow/lane/frozen_pins.txt CHECK_CONFIG=flow/lane/config.mk \
	  CHECK_LEFS="$(LANE_MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init flow/scripts/write_pin_record.tcl
top-pin-record: $(TOP_PLACED_DEF)
	CHECK_DEF=$(TOP_PLACED_DEF) PIN_RECORD=flow/top/frozen_pins.txt CHECK_CONFIG=flow/top/config.mk \
	  CHECK_LEFS="$(TOP_MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init flow/scripts/write_pin_record.tcl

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
TOP_RTL ?= $(RTL_ROOT)rtl/tiller_pkg.sv $(sort $(wildcard $(RTL_ROOT)rtl/common/*.sv)) \
	$(sort $(wildcard $(RTL_ROOT)rtl/top/*.sv))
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
TOP_FLOW_SCRIPTS := flow/top/config.mk $(wildcard flow/top/frozen_pins.txt) $(addprefix flow/scripts/,top_outline.tcl scan_swap.tcl \
	top_macros.tcl top_regions.tcl top_pdn.tcl check_supply.tcl top_pins.tcl frozen_pins.tcl scan_stitch.tcl \
	scan_enable_tree.tcl write_stage_def.tcl)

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
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(EARLY_THREADS) --early $(TOP_PLACED_DEF) --out $(TOP_SIGNOFF_OUT).early

# The top's floorplan check on a bad input, for checks-fail.
top-floorplan-check-fails: $(TOP_PLACED_DEF)
	mkdir -p $(TOP_BUILD)/bad
	awk '/^ *- u_lane2 tiller_lane/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " x + 5000 " ") } { print }' $(TOP_PLACED_DEF) > $(TOP_BUILD)/bad/moved_lane.def
	if CHECK_DEF=$(TOP_BUILD)/bad/moved_lane.def $(TOP_FLOORPLAN_CHECK) > $(TOP_BUILD)/bad/moved_lane.log 2>&1; then \
	  echo "the top floorplan check passed a lane out of its column"; exit 1; fi
	grep -E '^FAIL: lanes: not in one column' $(TOP_BUILD)/bad/moved_lane.log

# TOP STAGES
# The top goes on from its placement through the same stages as the lane,
# with the lane's slow and fast views at their corners.
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SHIFT_SDC := flow/constraints/tiller_top.shift.sdc
TOP_MEMORY_LIBS := $(filter-out $(LANE_VIEWS)/%,$(TOP_MACRO_LIBS))
TOP_SLOW_MACRO_LIBS := $(TOP_MEMORY_LIBS) $(LANE_VIEWS)/tiller_lane_SS.lib
TOP_FAST_MACRO_LIBS := $(TOP_MEMORY_LIBS) $(LANE_VIEWS)/tiller_lane_FF.lib
TOP_BLOCK_LATENCY := $(LANE_VIEWS)/tiller_lane_SS.latency
TOP_FAST_BLOCK_LATENCY := $(LANE_VIEWS)/tiller_lane_FF.latency
TOP_STAGE_INPUTS := $(LANE_VIEWS)/tiller_lane_SS.lib $(LANE_VIEWS)/tiller_lane_FF.lib $(TOP_BLOCK_LATENCY) \
	$(TOP_FAST_BLOCK_LATENCY)
$(TOP_PLACED_DB): $(TOP_PLACED_DEF) ;
$(eval $(call layout_stages,TOP,$(TOP_PLACED_DB)))

.PHONY: top-cts top-grt top-route top-final top-timing
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_2_route.odb

# The top's GDS takes in the routed lane's.
TOP_FINAL_DB := $(TOP_RESULTS)/6_final.odb
TOP_FINAL_DEF := $(TOP_BUILD)/tiller_top.final.def
TOP_GDS := $(TOP_BUILD)/tiller_top.gds
top-final: $(TOP_GDS) top-timing

$(TOP_FINAL_DEF): $(TOP_FINAL_DB)
	cmp -s $(TOP_BUILD)/stages/6_final.def $@ || { cp $(TOP_BUILD)/stages/6_final.def $(TOP_RESULTS)/6_final.def && \
	  cp $(TOP_BUILD)/stages/6_final.def $@; }

$(TOP_GDS): $(TOP_FINAL_DEF) $(LANE_GDS)
	rm -f $(TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_LAYOUT) \
	  ADDITIONAL_GDS=$(abspath $(LANE_GDS)) do-gds > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

top-timing: $(TOP_REPORTS)/func.timing $(TOP_REPORTS)/shift.timing
$(TOP_REPORTS)/%.timing: $(TOP_FINAL_DB) flow/constraints/tiller_top.%.sdc flow/scripts/layout_timing.tcl
	@echo "timing of mode $*"
	@$(call layout_stage_env,TOP) LAYOUT_SDC=flow/constraints/tiller_top.$*.sdc LAYOUT_MODE=$* LAYOUT_IN=$(TOP_FINAL_DB) \
	  $(call layout_script,flow/scripts/layout_timing.tcl,$(TOP_REPORTS)/$*.log)

# TOP ROUTED PICTURE
.PHONY: top-routed-image
TOP_IMAGE_FILE ?= doc/images/tiller_top_routed.png
top-routed-image: $(TOP_FINAL_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_FILE=$(TOP_IMAGE_FILE) \
	  IMAGE_LEFS="$(TOP_MACRO_LEFS)" IMAGE_RESOLUTION=0.25 IMAGE_HIDDEN="M1 V1 M7 V7 M8 V8 M9" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init flow/scripts/save_image.tcl > $(TOP_BUILD)/routed_image.log 2>&1

# TOP SIGN-OFF
# Its check of the levels reads the lane's run, which must have passed on
# the same GDS and RTL, so make signoff runs the lane first.
.PHONY: top-signoff
TOP_SIGNOFF_CONFIG ?= signoff/tiller_top.toml
top-signoff: $(TOP_GDS)
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_OUT)

# TOP VIEWS
# The top as a block for the chip: its LEF and a timing view for each
# corner, with the lanes' views of that corner, one corner a session.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_FILES = $(foreach corner,$(LANE_CORNERS),$(TOP_VIEWS)/tiller_top_$(corner).lib)
.PHONY: top-views
top-views: $(TOP_VIEWS)/tiller_top.lef
$(TOP_VIEWS)/tiller_top.lef: $(TOP_FINAL_DEF) $(TOP_CONSTRAINTS) $(LANE_VIEWS)/tiller_lane.lef flow/scripts/block_views.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in $(LANE_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(TOP_FINAL_DB) VIEW_SDC=$(TOP_SDC) VIEW_NAME=tiller_top \
	    VIEW_MACRO_LIBS="$(TOP_MEMORY_LIBS) $(LANE_VIEWS)/tiller_lane_$$corner.lib" VIEW_LIB=$(TOP_VIEWS)/tiller_top_$$corner.lib \
	    VIEW_LEF=$$([ $$corner = SS ] && echo $(TOP_VIEWS)/tiller_top.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/scripts/block_views.tcl,$(TOP_VIEWS)/$$corner.log); \
	done

# HAND-OFF VIEWS
# build/handoff/LEVEL holds each level's GDS, LEF, Liberty of each corner,
# final netlist, SPEF and the constraints of both modes as the tools read
# them. $(1) level (LANE or TOP), $(2) design name
HANDOFF := build/handoff
define handoff_level
$(HANDOFF)/$(2)/$(2).v: $($(1)_GDS) $($(1)_VIEWS)/$(2).lef $($(1)_CONSTRAINTS) flow/scripts/handoff.tcl
	mkdir -p $(HANDOFF)/$(2)
	for mode in shift func; do \
	  HANDOFF_LIBS="$(SLOW_LIBS) $($(1)_SLOW_MACRO_LIBS)" HANDOFF_DB=$($(1)_FINAL_DB) \
	    HANDOFF_SDC=flow/constraints/$(2).$$$$mode.sdc HANDOFF_OUT_SDC=$(HANDOFF)/$(2)/$(2).$$$$mode.sdc \
	    HANDOFF_NETLIST=$$$$([ $$$$mode = func ] && echo $$@) HANDOFF_SPEF=$(HANDOFF)/$(2)/$(2).spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) $$(call layout_script,flow/scripts/handoff.tcl,$(HANDOFF)/$(2)/$$$$mode.log); \
	done
	cp $($(1)_GDS) $($(1)_VIEWS)/$(2).lef $($(1)_VIEW_FILES) $(HANDOFF)/$(2)/
endef
$(eval $(call handoff_level,LANE,tiller_lane))
$(eval $(call handoff_level,TOP,tiller_top))

.PHONY: handoff
handoff: $(HANDOFF)/tiller_lane/tiller_lane.v $(HANDOFF)/tiller_top/tiller_top.v

# RELEASE MANIFEST
# make handoff ends with the SHA-256 of each level's final DEF and hand-off
# views, in both revisions, in build/handoff/manifest.sha256. make
# manifest-check sums the same files again and compares them with the
# release's committed manifest, so that a rebuilt release can be compared
# with the released one after the old build is gone.
ifeq ($(KEYED_REVISION),)
RELEASE_MANIFEST ?= runs/release_1_2.sha256
MANIFEST := $(HANDOFF)/manifest.sha256
MANIFEST_SCRIPT := flow/scripts/release_manifest.py
handoff_views = $(addprefix $(1)/$(2)/$(2),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .func.sdc .shift.sdc)
MANIFEST_FILES = $(LANE_FINAL_DEF) $(TOP_FINAL_DEF) $(KEYED)/lane/tiller_lane.final.def $(KEYED11_TOP)/tiller_top.final.def \
	$(foreach folder,$(HANDOFF) $(HANDOFF)/keyed11,$(foreach design,tiller_lane tiller_top,$(call handoff_views,$(folder),$(design))))

handoff:
	python3 $(MANIFEST_SCRIPT) write $(MANIFEST) $(MANIFEST_FILES)

.PHONY: manifest-check manifest-check-fails
manifest-check:
	python3 $(MANIFEST_SCRIPT) check $(RELEASE_MANIFEST) $(HANDOFF)/manifest.check.sha256 $(MANIFEST_FILES)

# The comparison on two bad inputs that need no layout: the release manifest
# against a copy whose first sum is altered, and against a copy without its
# last file.
MANIFEST_BAD := build/manifest/bad
manifest-check-fails:
	@mkdir -p $(MANIFEST_BAD)
	@sed -E '0,/^[0-9a-f]{64}  / { /^0/ { s/^0/1/; b }; s/^[0-9a-f]/0/ }' $(RELEASE_MANIFEST) > $(MANIFEST_BAD)/altered_sum.sha256
	@first=$$(grep -m1 -E '^[0-9a-f]{64}  ' $(RELEASE_MANIFEST) | cut -c67-); \
	if python3 $(MANIFEST_SCRIPT) compare $(MANIFEST_BAD)/altered_sum.sha256 $(RELEASE_MANIFEST) > $(MANIFEST_BAD)/altered_sum.log; then \
	  echo "FAIL manifest check: passed a manifest with an altered sum"; exit 1; fi; \
	grep -qxF "FAIL manifest: $$first differs from $(MANIFEST_BAD)/altered_sum.sha256" $(MANIFEST_BAD)/altered_sum.log || \
	  { echo "FAIL manifest check: failed otherwise than on the altered sum of $$first"; cat $(MANIFEST_BAD)/altered_sum.log; exit 1; }; \
	echo "ok: manifest check fails on an altered sum: FAIL manifest: $$first differs"
	@sed '$$d' $(RELEASE_MANIFEST) > $(MANIFEST_BAD)/without_last.sha256
	@last=$$(tail -1 $(RELEASE_MANIFEST) | cut -c67-); \
	if python3 $(MANIFEST_SCRIPT) compare $(RELEASE_MANIFEST) $(MANIFEST_BAD)/without_last.sha256 > $(MANIFEST_BAD)/without_last.log; then \
	  echo "FAIL manifest check: passed a manifest without $$last"; exit 1; fi; \
	grep -qxF "FAIL manifest: $$last is not in the fresh manifest" $(MANIFEST_BAD)/without_last.log || \
	  { echo "FAIL manifest check: failed otherwise than on the missing $$last"; cat $(MANIFEST_BAD)/without_last.log; exit 1; }; \
	echo "ok: manifest check fails on a missing file: FAIL manifest: $$last is not in the fresh manifest"
endif

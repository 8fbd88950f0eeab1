# KEYED REVISION 1.1: ROUTED ECO
# ECO_SOURCE and ECO_BUILD may point at a scratch copy of the source and a
# scratch build folder.
ECO_SOURCE ?= $(KEYED11_SRC)
ECO_BUILD ?= $(KEYED11)/top
ECO_START := $(KEYED)/top
ECO_START_DB := $(ECO_START)/layout/results/asap7/tiller_top/base/6_final.odb
ECO_START_NETLIST := $(ECO_START)/synth/tiller_top.v
ECO_LANE_VIEWS := $(KEYED)/lane/views
ECO_LANE_GDS := $(KEYED)/lane/tiller_lane.gds
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_RESULTS = $(ECO_LAYOUT)/results/asap7/tiller_top/base
ECO_STAGES = $(ECO_BUILD)/stages
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_THREADS ?= 4
ECO_ROUTE_THREADS ?= 6

# SYNTHESIS
# The keyed top's rule and settings, on the 1.1 source and the keyed
# lane's views.
ECO_RTL = $(ECO_SOURCE)/rtl/tiller_pkg.sv $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)) \
	$(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
ECO_NETLIST = $(ECO_BUILD)/synth/tiller_top.v
ECO_MACRO_LIBS := $(TOP_MEMORY_LIBS) $(ECO_LANE_VIEWS)/tiller_lane_SS.lib
ECO_MACRO_LEFS := $(filter-out $(LANE_VIEWS)/%,$(TOP_MACRO_LEFS)) $(ECO_LANE_VIEWS)/tiller_lane.lef
ECO_SYNTH_INPUTS = $(ECO_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl tools/tools.mk $(ECO_MACRO_LIBS) $(ECO_MACRO_LEFS)

.PHONY: keyed11-eco-synth keyed11-eco-import keyed11-eco-scan keyed11-eco-place keyed11-eco-route keyed11-eco-fill \
	keyed11-eco-final keyed11-eco-timing keyed11-eco-signoff
keyed11-eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAGES)/eco_synth.inputs
	$(call synthesize,tiller_top,$(ECO_BUILD)/synth,$(ECO_RTL),$(TOP_SDC),$(ECO_MACRO_LIBS),$(ECO_MACRO_LEFS),$(TOP_KEEP_MODULES))

# The source's file list is read when make starts, so the copy must be
# there before.
ifneq ($(filter keyed11-eco-%,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_SOURCE)/rtl/top/tiller_top.sv),)
$(error no 1.1 source in $(ECO_SOURCE): make keyed11-source first)
endif
endif

$(ECO_STAGES)/eco_synth.inputs: $(ECO_SYNTH_INPUTS) FORCE
	$(call input_record,$@,$(ECO_SYNTH_INPUTS),$(TOP_SDC) $(TOP_KEEP_MODULES) $(TOOL_THREADS))

# LAYOUT SETTINGS
# The keyed top's, with the keyed lane's views. The routed ECO holds the
# same inputs flat as the keyed top's (KEYED_VARS in eco/keyed.mk).
ECO_SDC := $(TOP_SDC)
ECO_SHIFT_SDC := $(TOP_SHIFT_SDC)
ECO_SLOW_MACRO_LIBS := $(TOP_MEMORY_LIBS) $(ECO_LANE_VIEWS)/tiller_lane_SS.lib
ECO_FAST_MACRO_LIBS := $(TOP_MEMORY_LIBS) $(ECO_LANE_VIEWS)/tiller_lane_FF.lib
ECO_FAST_BLOCK_LATENCY := $(ECO_LANE_VIEWS)/tiller_lane_FF.latency
ECO_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
ECO_CLOCK_LAYERS := $(TOP_CLOCK_LAYERS)
ECO_FLAT_HOLD_INPUTS := s_axis_* scan_in*
ECO_FLAT_HOLD_MARGIN := $(TOP_FLAT_HOLD_MARGIN)
ECO_FILL_CELLS := $(TOP_FILL_CELLS)
ECO_SETUP_MARGIN := $(TOP_ECO_SETUP_MARGIN)
ECO_HOLD_MARGIN := $(TOP_ECO_HOLD_MARGIN)
ECO_STAGE_INPUTS := $(ECO_SLOW_MACRO_LIBS) $(ECO_FAST_MACRO_LIBS) $(ECO_FAST_BLOCK_LATENCY)
ECO_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(ECO_MACRO_LEFS)
ECO_SCAN_LEAD_CLOCK := $(shell sed -n 's/^export SCAN_LEAD_CLOCK *= *//p' flow/top/config.mk)
ECO_PLACE_DENSITY := $(shell sed -n 's/^export PLACE_DENSITY *?*= *//p' flow/top/config.mk)

# $(1) stage, $(2) script, $(3) database of the stage before, $(4) other
# inputs, $(5) settings, $(6) threads
define eco_stage
$(ECO_RESULTS)/$(1).odb: $(ECO_STAGES)/$(1).inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_RESULTS)
	@echo "$(ECO_BUILD) $(1): flow/scripts/$(2)"
	@$(call layout_stage_env,ECO) $(5) LAYOUT_IN=$(3) LAYOUT_OUT=$$@ LAYOUT_DEF=$(ECO_STAGES)/$(1).def \
	  $$(call layout_script,flow/scripts/$(2),$(ECO_STAGES)/$(1).log,$(or $(6),$(ECO_THREADS)))

$(ECO_STAGES)/$(1).inputs: $(3) flow/scripts/$(2) $(LAYOUT_STAGE_SCRIPTS) $(TOP_CONSTRAINTS) $(ECO_STAGE_INPUTS) $(4) FORCE
	$$(call input_record,$$@,$(3) flow/scripts/$(2) $(LAYOUT_STAGE_SCRIPTS) $(TOP_CONSTRAINTS) $(ECO_STAGE_INPUTS) $(4),$(call layout_stage_env,ECO) $(5) $(or $(6),$(ECO_THREADS)))
endef

# CHANGED POINTS
# The new netlist against the 1.0 keyed top's, register by register. A
# structural comparison is of no use here: the synthesis of a changed
# module rebuilds far more than the change (the scratch change of run
# keyed_top_eco_1 left 88 points of different logic and 7,435 of
# different structure). A second check then proves which nets of the
# changed points' new cones equal an old net, found by simulation, so that
# the import reuses these and copies only the new logic.
include tools/eco.mk
ECO_POINTS = $(ECO_BUILD)/points/changed.txt
ECO_PAIRS = $(ECO_BUILD)/points/pairs.txt
ECO_PROBES = $(ECO_BUILD)/points/probed.txt
ECO_POINTS_INPUTS = $(ECO_START_NETLIST) $(ECO_NETLIST) flow/scripts/eco_compare.py tools/eco.mk tools/eco_points.py \
	$(SLOW_LIBS) $(ECO_MACRO_LIBS) $(ECO_LEFS)
ECO_COMPARE = python3 -B flow/scripts/eco_compare.py partners --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) \
	--lef $(ECO_LEFS) --old-out $(ECO_BUILD)/points/old.v --new-out $(ECO_BUILD)/points/new.v
.PHONY: keyed11-eco-points
keyed11-eco-points: $(ECO_PROBES)
$(ECO_PROBES): $(ECO_STAGES)/eco_points.inputs
	$(ECO_COMPARE)
	$(call changed_points,$(ECO_BUILD)/points/old.v,$(ECO_BUILD)/points/new.v,$(ECO_BUILD)/points/check, \
	  $(SLOW_LIBS) $(ECO_MACRO_LIBS),$(ECO_POINTS))
	$(ECO_COMPARE) --points $(ECO_POINTS) --lib $(SLOW_LIBS) --pairs $(ECO_PAIRS)
	$(call changed_points,$(ECO_BUILD)/points/old.v,$(ECO_BUILD)/points/new.v,$(ECO_BUILD)/points/check, \
	  $(SLOW_LIBS) $(ECO_MACRO_LIBS),$@)
$(ECO_POINTS) $(ECO_PAIRS): $(ECO_PROBES) ;

$(ECO_STAGES)/eco_points.inputs: $(ECO_POINTS_INPUTS) FORCE
	@mkdir -p $(ECO_BUILD)/points
	$(call input_record,$@,$(ECO_POINTS_INPUTS),$(TOOL_THREADS))

# IMPORT
# The changed points' cones of the new netlist go into the 1.0 routed
# database, and the cells left dead come out.
$(eval $(call eco_stage,eco_import,eco_import.tcl,$(ECO_START_DB),$(ECO_START_NETLIST) $(ECO_NETLIST) $(ECO_POINTS) \
	$(ECO_PAIRS) $(ECO_PROBES) flow/scripts/eco_compare.py $(ECO_LEFS),LAYOUT_START_NETLIST=$(ECO_START_NETLIST) \
	LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_POINTS=$(ECO_POINTS) LAYOUT_PAIRS=$(ECO_PAIRS) LAYOUT_PROBES=$(ECO_PROBES) \
	LAYOUT_LEFS="$(ECO_LEFS)"))

# SCAN, PLACEMENT, ROUTE AND FILL
$(eval $(call eco_stage,eco_scan,eco_scan.tcl,$(ECO_RESULTS)/eco_import.odb,flow/scripts/scan_swap.tcl, \
	LAYOUT_SCAN_LEAD_CLOCK=$(ECO_SCAN_LEAD_CLOCK)))
$(eval $(call eco_stage,eco_place,eco_place.tcl,$(ECO_RESULTS)/eco_scan.odb,,LAYOUT_PLACE_DENSITY=$(ECO_PLACE_DENSITY)))
$(eval $(call eco_stage,eco_route,eco_route.tcl,$(ECO_RESULTS)/eco_place.odb,tools/eco.mk, \
	LAYOUT_FIRST_NETS_OPTION=$(ECO_FIRST_NETS_OPTION),$(ECO_ROUTE_THREADS)))
$(eval $(call eco_stage,eco_fill,layout_fill.tcl,$(ECO_RESULTS)/eco_route.odb,,LAYOUT_FILL_CELLS="$(ECO_FILL_CELLS)"))

# ROUTED TIMING
# Mode shift first, then func, as in the released stages, but with the
# constraints read again after extraction.
ECO_TIMING_SETTINGS = LAYOUT_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) LAYOUT_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	LAYOUT_FILL_CELLS="$(ECO_FILL_CELLS)"
$(eval $(call eco_stage,eco_shift,eco_timing.tcl,$(ECO_RESULTS)/eco_fill.odb,$(ECO_RESULTS)/eco_place.odb \
	flow/scripts/flat_hold.tcl,$(ECO_TIMING_SETTINGS) LAYOUT_MODE=shift LAYOUT_SDC=$(ECO_SHIFT_SDC) \
	LAYOUT_CELLS=$(ECO_RESULTS)/eco_place.cells))
$(eval $(call eco_stage,6_final,eco_timing.tcl,$(ECO_RESULTS)/eco_shift.odb,flow/scripts/flat_hold.tcl, \
	$(ECO_TIMING_SETTINGS) LAYOUT_MODE=func LAYOUT_CELLS=$(ECO_RESULTS)/eco_shift.cells))

keyed11-eco-import: $(ECO_RESULTS)/eco_import.odb
keyed11-eco-scan: $(ECO_RESULTS)/eco_scan.odb
keyed11-eco-place: $(ECO_RESULTS)/eco_place.odb
keyed11-eco-route: $(ECO_RESULTS)/eco_route.odb
keyed11-eco-fill: $(ECO_RESULTS)/eco_fill.odb

# FINAL LAYOUT
ECO_FINAL_DB = $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF = $(ECO_BUILD)/tiller_top.final.def
ECO_GDS = $(ECO_BUILD)/tiller_top.gds
keyed11-eco-final: $(ECO_GDS) keyed11-eco-timing

$(ECO_FINAL_DEF): $(ECO_FINAL_DB)
	cmp -s $(ECO_STAGES)/6_final.def $@ || { cp $(ECO_STAGES)/6_final.def $(ECO_RESULTS)/6_final.def && \
	  cp $(ECO_STAGES)/6_final.def $@; }

# The stock flow's GDS step logs into the log folder of a run of its own,
# which the ECO's layout folder lacks until it is made here.
$(ECO_GDS): $(ECO_FINAL_DEF) $(ECO_LANE_GDS)
	rm -f $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYOUT)/logs/asap7/tiller_top/base
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(ECO_LAYOUT) \
	  LANE_VIEWS=$(ECO_LANE_VIEWS) ADDITIONAL_GDS=$(abspath $(ECO_LANE_GDS)) do-gds > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

keyed11-eco-timing: $(ECO_REPORTS)/func.timing $(ECO_REPORTS)/shift.timing
$(ECO_REPORTS)/%.timing: $(ECO_FINAL_DB) flow/constraints/tiller_top.%.sdc flow/scripts/layout_timing.tcl
	@echo "timing of mode $*"
	@$(call layout_stage_env,ECO) LAYOUT_SDC=flow/constraints/tiller_top.$*.sdc LAYOUT_MODE=$* LAYOUT_IN=$(ECO_FINAL_DB) \
	  $(call layout_script,flow/scripts/layout_timing.tcl,$(ECO_REPORTS)/$*.log,$(ECO_THREADS))

# BAD INPUTS
# The points list from a report that lists one point less than it counts,
# and the patch from a points list that names a register that the new
# netlist lacks: each must stop.
.PHONY: keyed11-eco-checks-fail
keyed11-eco-checks-fail: $(ECO_PROBES) $(ECO_RESULTS)/eco_import.odb
	$(call changed_points_fails,$(ECO_BUILD)/points/check,$(ECO_BUILD)/bad/points)
	{ cat $(ECO_POINTS); echo 'pin u_order.no_such_register$$_DFF_P_ D'; } > $(ECO_BUILD)/bad/unknown_point.txt
	if python3 -B flow/scripts/eco_compare.py patch --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) --lef $(ECO_LEFS) \
	  --points $(ECO_BUILD)/bad/unknown_point.txt --probe-points $(ECO_PROBES) --pairs $(ECO_PAIRS) \
	  --available $(ECO_RESULTS)/eco_import.available --patch $(ECO_BUILD)/bad/unknown_point.patch \
	  --report $(ECO_BUILD)/bad/unknown_point.rpt > $(ECO_BUILD)/bad/unknown_point.log 2>&1; then \
	  echo "FAIL eco compare: made a patch for a point that names no register"; exit 1; fi
	grep -E '^eco compare: point pin u_order.no_such_register.*: no register or block' $(ECO_BUILD)/bad/unknown_point.log

# SIGN-OFF
ECO_SIGNOFF_CONFIG ?= signoff/tiller_top_keyed_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/tiller_top_keyed_eco
ECO_SIGNOFF_THREADS ?= 4
keyed11-eco-signoff: $(ECO_GDS)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# INPUTS
LANE_SIGNOFF_OUT ?= build/signoff/tiller_lane
TOP_SIGNOFF_OUT ?= build/signoff/tiller_top
SIGNOFF_CHECKS_OUT ?= build/signoff-checks
SIGNOFF_MEMORIES := fakeram7_256x256 fakeram_256x64 fakeregfile_64x64
SIGNOFF_MEMORY_LIBS := $(foreach memory,$(SIGNOFF_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
SIGNOFF_MEMORY_LEFS := $(foreach memory,$(SIGNOFF_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
LANE_LEF ?= $(LANE_VIEWS)/tiller_lane.lef
LANE_SIGNOFF_DEF ?= $(LANE_SIGNOFF_OUT)/layout/final.def
TOP_SIGNOFF_DEF ?= $(TOP_SIGNOFF_OUT)/layout/final.def

SLVT_LIMIT ?= 28
UTILIZATION_TOLERANCE ?= 1
IR_LIMIT ?= 3.0
IR_LEVEL_SHARE ?= 1.5

.PHONY: signoff-layout-checks signoff-flat-timing signoff-clock-tree signoff-slvt signoff-utilization \
	signoff-channels signoff-ir-split signoff-checks-fail-layout
signoff-layout-checks: signoff-flat-timing signoff-clock-tree signoff-slvt signoff-utilization signoff-channels \
	signoff-ir-split

# Each check writes a report that ends in a PASS or FAIL line.
# $(1) summary, $(2) reports. A report that is missing or ends without its
# verdict counts as a FAIL.
signoff_verdict = for report in $(2); do \
	  if tail -1 $$report 2>/dev/null | grep -qE '^(PASS|FAIL) '; then cat $$report; \
	  else echo "FAIL $$report is missing or has no verdict"; fi; \
	done > $(1); grep -E '^(PASS|FAIL)' $(1); ! grep -q '^FAIL' $(1)

# $(1) files that must exist and not be empty
signoff_inputs = for input in $(1); do test -s $$input || { echo "FAIL missing input $$input"; exit 1; }; done

# FLAT TIMING AND CLOCK TREE
# The top's final netlist with the four lanes' final netlists and SPEFs, in
# one session for each mode and corner. The four sessions run side by side
# with FLAT_THREADS each.
FLAT_OUT = $(SIGNOFF_CHECKS_OUT)/flat
FLAT_THREADS ?= 1
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_SDC_func ?= $(TOP_SDC)
FLAT_SDC_shift ?= $(TOP_SHIFT_SDC)
FLAT_LIBS_SS = $(SLOW_LIBS) $(SIGNOFF_MEMORY_LIBS)
FLAT_LIBS_FF = $(FAST_LIBS) $(SIGNOFF_MEMORY_LIBS)
FLAT_SKEW_LIMIT ?= 55.55 # ps, 5 % of the 1.111 ns core clock
FLAT_INPUTS = $(foreach out,$(TOP_SIGNOFF_OUT) $(LANE_SIGNOFF_OUT),$(out)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(out)/parasitics/$(corner).spef))

# $(1) mode, $(2) corner, $(3) SDC, $(4) output folder
flat_session = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_OUT=$(4) CHECK_LANES="$(FLAT_LANES)" \
	CHECK_LIBS="$(FLAT_LIBS_$(2))" CHECK_LEFS="$(SIGNOFF_MEMORY_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v CHECK_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(2).spef \
	CHECK_LANE_NETLIST=$(LANE_SIGNOFF_OUT)/layout/final.v CHECK_LANE_SPEF=$(LANE_SIGNOFF_OUT)/parasitics/$(2).spef \
	CHECK_SKEW_LIMIT=$(strip $(FLAT_SKEW_LIMIT)) \
	$(call layout_script,flow/signoff/flat_timing.tcl,$(4)/$(1).$(2).log,$(FLAT_THREADS))

$(FLAT_OUT)/sessions.done: $(FLAT_INPUTS) $(FLAT_SDC_func) $(FLAT_SDC_shift) $(TOP_CONSTRAINTS) flow/signoff/flat_timing.tcl
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	@echo "flat timing: $(FLAT_MODES) at $(FLAT_CORNERS), side by side"
	@sessions=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call flat_session,$(mode),$(corner),$(FLAT_SDC_$(mode)),$(FLAT_OUT)) ) & sessions="$$sessions $$!";)) \
	status=0; for session in $$sessions; do wait $$session || status=1; done; exit $$status
	touch $@

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode).$(corner)))

signoff-flat-timing: $(FLAT_OUT)/sessions.done
	@$(call signoff_verdict,$(SIGNOFF_CHECKS_OUT)/flat_timing.rpt,$(addsuffix .timing,$(FLAT_RUNS)))

signoff-clock-tree: $(FLAT_OUT)/sessions.done
	@$(call signoff_verdict,$(SIGNOFF_CHECKS_OUT)/clock_tree.rpt,$(addsuffix .clock,$(FLAT_RUNS)))

# SLVT SHARE
# The lane first, since the top's count takes in its four copies.
signoff-slvt:
	@$(call signoff_inputs,$(LANE_SIGNOFF_OUT)/layout/final.v $(TOP_SIGNOFF_OUT)/layout/final.v)
	@mkdir -p $(SIGNOFF_CHECKS_OUT)/slvt
	@python3 flow/signoff/slvt_share.py --limit $(SLVT_LIMIT) --report $(SIGNOFF_CHECKS_OUT)/slvt/slvt.rpt \
	  tiller_lane=$(LANE_SIGNOFF_OUT)/layout/final.v tiller_top=$(TOP_SIGNOFF_OUT)/layout/final.v > /dev/null
	@$(call signoff_verdict,$(SIGNOFF_CHECKS_OUT)/slvt.rpt,$(SIGNOFF_CHECKS_OUT)/slvt/slvt.rpt)

# LANE UTILIZATION
# $(1) synthesized netlist, $(2) final DEF, $(3) output folder
utilization_check = CHECK_CONFIG=flow/lane/config.mk CHECK_NETLIST=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(LANE_MACRO_LEFS)" \
	CHECK_TOLERANCE=$(UTILIZATION_TOLERANCE) CHECK_REPORT=$(3)/utilization.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout_script,flow/signoff/utilization.tcl,$(3)/utilization.log,1)

# With UTILIZATION_LISTED naming a row of signoff/pending, the check passes
# only while it fails on the synthesized utilization alone, and fails once
# that miss is gone, so that the row is removed.
UTILIZATION_LISTED ?=

signoff-utilization:
	@$(call signoff_inputs,$(LANE_NETLIST) $(LANE_SIGNOFF_DEF))
	@mkdir -p $(SIGNOFF_CHECKS_OUT)/utilization
	@$(call utilization_check,$(LANE_NETLIST),$(LANE_SIGNOFF_DEF),$(SIGNOFF_CHECKS_OUT)/utilization)
ifeq ($(UTILIZATION_LISTED),)
	@$(call signoff_verdict,$(SIGNOFF_CHECKS_OUT)/utilization.rpt,$(SIGNOFF_CHECKS_OUT)/utilization/utilization.rpt)
else
	@if $(call signoff_verdict,$(SIGNOFF_CHECKS_OUT)/utilization.rpt,$(SIGNOFF_CHECKS_OUT)/utilization/utilization.rpt) \
	  > /dev/null; then echo "FAIL utilization passed: remove $(UTILIZATION_LISTED) from signoff/pending"; exit 1; fi
	@grep -q '^$(UTILIZATION_LISTED) ' signoff/pending || { echo "FAIL $(UTILIZATION_LISTED) is not in signoff/pending"; exit 1; }
	@test "$$(grep -c '^FAIL' $(SIGNOFF_CHECKS_OUT)/utilization.rpt)" = 1 && \
	  grep -qE '^FAIL utilization: synthesized [0-9.]+ % \(bar ' $(SIGNOFF_CHECKS_OUT)/utilization.rpt || \
	  { echo "FAIL utilization failed otherwise than on its listed miss"; grep '^FAIL' $(SIGNOFF_CHECKS_OUT)/utilization.rpt; exit 1; }
	@echo "listed miss $(UTILIZATION_LISTED): $$(grep '^FAIL' $(SIGNOFF_CHECKS_OUT)/utilization.rpt)"
endif

# TOP CHANNELS
# $(1) top DEF, $(2) output folder
channel_check = CHECK_CONFIG=flow/top/config.mk CHECK_DEF=$(1) CHECK_LEFS="$(SIGNOFF_MEMORY_LEFS) $(LANE_LEF)" \
	CHECK_REPORT=$(2)/channels.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout_script,flow/signoff/channels.tcl,$(2)/channels.log,1)

signoff-channels:
	@$(call signoff_inputs,$(TOP_SIGNOFF_DEF) $(LANE_LEF))
	@mkdir -p $(SIGNOFF_CHECKS_OUT)/channels
	@$(call channel_check,$(TOP_SIGNOFF_DEF),$(SIGNOFF_CHECKS_OUT)/channels)
	@$(call signoff_verdict,$(SIGNOFF_CHECKS_OUT)/channels.rpt,$(SIGNOFF_CHECKS_OUT)/channels/channels.rpt)

# IR SPLIT
# $(1) lane report, $(2) top report, $(3) output folder
ir_check = python3 flow/signoff/ir_split.py --limit $(IR_LIMIT) --share $(IR_LEVEL_SHARE) --report $(3)/ir_split.rpt \
	tiller_lane=$(1) tiller_top=$(2) > /dev/null

signoff-ir-split:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)/ir
	@$(call ir_check,$(LANE_SIGNOFF_OUT)/report.json,$(TOP_SIGNOFF_OUT)/report.json,$(SIGNOFF_CHECKS_OUT)/ir)
	@$(call signoff_verdict,$(SIGNOFF_CHECKS_OUT)/ir_split.rpt,$(SIGNOFF_CHECKS_OUT)/ir/ir_split.rpt)

# CHECKS ON BAD INPUTS
# Each check runs on a copy that breaks its rule, and must fail with the
# expected FAIL line:
# - flat timing on the func constraints with clk at 0.5 ns (setup of clk),
#   and on those with the ingress inputs' delay at 1000 ps (port budgets),
# - clock tree on the func constraints with 150 ps more on u_lane0's clock
#   root buffer (the lane's port skew),
# - SLVT share on a lane netlist whose RVT cells are renamed to SLVT,
# - utilization on a synthesized netlist whose x1 inverters are x13,
# - channels on a top DEF whose u_lane2 is moved 20 um north,
# - IR split on a top report whose VDD drop is raised to 2.9 %.
BAD_OUT = $(SIGNOFF_CHECKS_OUT)/bad

# $(1) name, $(2) what the check should have caught, $(3) expected FAIL
# line, $(4) summary, $(5) reports
define expect_fail
	@if $(call signoff_verdict,$(BAD_OUT)/$(4),$(5)) > /dev/null; then \
	  echo "FAIL $(1): passed $(2)"; exit 1; fi
	@grep -E '$(3)' $(BAD_OUT)/$(4) > /dev/null || { echo "FAIL $(1): failed for another reason"; \
	  grep '^FAIL' $(BAD_OUT)/$(4); exit 1; }
	@echo "ok: $(1) fails on $(2): $$(grep -m1 -E '$(3)' $(BAD_OUT)/$(4))"
endef

signoff-checks-fail-layout: bad-flat-timing bad-port-budgets bad-clock-tree bad-slvt bad-utilization bad-channels bad-ir-split
	@echo "PASS every layout check failed on its bad input"

.PHONY: bad-flat-timing bad-port-budgets bad-clock-tree bad-slvt bad-utilization bad-channels bad-ir-split

$(BAD_OUT)/flat.done: $(FLAT_INPUTS) $(TOP_SDC) $(TOP_CONSTRAINTS) flow/signoff/flat_timing.tcl
	rm -rf $(BAD_OUT)/flat $(BAD_OUT)/skew $(BAD_OUT)/ports && mkdir -p $(BAD_OUT)/flat $(BAD_OUT)/skew $(BAD_OUT)/ports
	sed -e 's/-name clk -period 1111/-name clk -period 500/' $(TOP_SDC) > $(BAD_OUT)/flat/fast_clock.sdc
	sed -e 's/-max 500 $$ingress_inputs/-max 1000 $$ingress_inputs/' $(TOP_SDC) > $(BAD_OUT)/ports/late_inputs.sdc
	! cmp -s $(TOP_SDC) $(BAD_OUT)/ports/late_inputs.sdc
	cp $(TOP_SDC) $(BAD_OUT)/skew/late_lane.sdc
	echo 'set_assigned_delay -cell -from [get_pins u_lane0/clkbuf_0_clk/A] -to [get_pins u_lane0/clkbuf_0_clk/Y] 150' \
	  >> $(BAD_OUT)/skew/late_lane.sdc
	@( $(call flat_session,func,SS,$(BAD_OUT)/flat/fast_clock.sdc,$(BAD_OUT)/flat) ) & first=$$!; \
	( $(call flat_session,func,SS,$(BAD_OUT)/skew/late_lane.sdc,$(BAD_OUT)/skew) ) & second=$$!; \
	( $(call flat_session,func,SS,$(BAD_OUT)/ports/late_inputs.sdc,$(BAD_OUT)/ports) ) & third=$$!; \
	wait $$first && wait $$second && wait $$third
	touch $@

bad-flat-timing: $(BAD_OUT)/flat.done
	$(call expect_fail,flat timing,clk at 0.5 ns,^FAIL setup +clk +-,flat_timing.rpt,$(BAD_OUT)/flat/func.SS.timing)

bad-port-budgets: $(BAD_OUT)/flat.done
	$(call expect_fail,port budgets,ingress inputs at 1000 ps,^FAIL setup +port inputs +-,port_budgets.rpt,$(BAD_OUT)/ports/func.SS.timing)

bad-clock-tree: $(BAD_OUT)/flat.done
	$(call expect_fail,clock tree,a late u_lane0 clock,^FAIL port skew u_lane0 job,clock_tree.rpt,$(BAD_OUT)/skew/func.SS.clock)

bad-slvt:
	@mkdir -p $(BAD_OUT)/slvt
	@sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LANE_SIGNOFF_OUT)/layout/final.v > $(BAD_OUT)/slvt/lane_slvt.v
	@python3 flow/signoff/slvt_share.py --limit $(SLVT_LIMIT) --report $(BAD_OUT)/slvt/slvt.rpt \
	  tiller_lane=$(BAD_OUT)/slvt/lane_slvt.v tiller_top=$(TOP_SIGNOFF_OUT)/layout/final.v > /dev/null
	$(call expect_fail,SLVT share,a lane netlist in SLVT,^FAIL tiller_lane: .*SLVT share,slvt.rpt,$(BAD_OUT)/slvt/slvt.rpt)

bad-utilization:
	@mkdir -p $(BAD_OUT)/utilization
	@sed -e 's/^\( *\)INVx1_ASAP7_75t_/\1INVx13_ASAP7_75t_/' $(LANE_NETLIST) > $(BAD_OUT)/utilization/large_inverters.v
	@$(call utilization_check,$(BAD_OUT)/utilization/large_inverters.v,$(LANE_SIGNOFF_DEF),$(BAD_OUT)/utilization)
	$(call expect_fail,utilization,larger inverters,^FAIL utilization: synthesized,utilization.rpt,$(BAD_OUT)/utilization/utilization.rpt)

bad-channels:
	@mkdir -p $(BAD_OUT)/channels
	@awk '/^ *- u_lane2 tiller_lane/ { match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	  sub(/\( [0-9]+ [0-9]+ \)/, "( " at[1] " " at[2] + 20000 " )") } { print }' $(TOP_SIGNOFF_DEF) > $(BAD_OUT)/channels/moved_lane.def
	@$(call channel_check,$(BAD_OUT)/channels/moved_lane.def,$(BAD_OUT)/channels)
	$(call expect_fail,channels,u_lane2 moved 20 um north,^FAIL channel u_lane1 to u_lane2,channels.rpt,$(BAD_OUT)/channels/channels.rpt)

bad-ir-split:
	@mkdir -p $(BAD_OUT)/ir
	@sed -E '/"name": "drop\/VDD"/,/"text"/ s/"text": "[0-9.]+ %/"text": "2.9 %/' $(TOP_SIGNOFF_OUT)/report.json \
	  > $(BAD_OUT)/ir/top_report.json
	@$(call ir_check,$(LANE_SIGNOFF_OUT)/report.json,$(BAD_OUT)/ir/top_report.json,$(BAD_OUT)/ir)
	$(call expect_fail,IR split,a top VDD drop of 2.9 %,^FAIL VDD: ,ir_split.rpt,$(BAD_OUT)/ir/ir_split.rpt)

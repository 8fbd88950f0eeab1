# INPUTS
LANE_SIGNOFF_OUT ?= build/signoff/tiller_lane
TOP_SIGNOFF_OUT ?= build/signoff/tiller_top
SIGNOFF_CHECKS_OUT ?= build/signoff-checks
SIMULATION_OUT = $(SIGNOFF_CHECKS_OUT)/simulation

SIMULATION_NETLIST_tiller_lane = $(LANE_SIGNOFF_OUT)/layout/final.v
SIMULATION_NETLIST_tiller_top = $(TOP_SIGNOFF_OUT)/layout/final.v
SIMULATION_BLOCKS_tiller_lane :=
SIMULATION_BLOCKS_tiller_top := tiller_lane
SIMULATION_RTL_tiller_lane = $(LANE_RTL)
SIMULATION_RTL_tiller_top = $(RTL_ROOT)rtl/tiller_pkg.sv $(filter-out $(RTL_ROOT)rtl/tiller_pkg.sv,$(sort $(LANE_RTL) $(TOP_RTL)))

# CELL MODELS
# The kit's models are of its RVT cells only. LVT and SLVT cells have the
# same functions, so a netlist copy names every cell in RVT, and its scan
# flops take the wrappers with a delayed QN in delayed_scan_flops.sv.
SIMULATION_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SIMULATION_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv \
	tb/models/fakeregfile_64x64.sv
SIMULATION_NETLIST_MODELS = $(SIMULATION_MODELS) tb/gates/delayed_scan_flops.sv

# $(1) final netlist, $(2) copy
simulation_netlist = sed -E -e 's/(_ASAP7_75t)_(L|SL) /\1_R /' \
	-e 's/^( *)SDFHx([0-9]+)_ASAP7_75t_R /\1delayed_SDFHx\2 /' $(1) > $(2)

# $(1) files that must exist
simulation_inputs = for input in $(1); do test -s $$input || { echo "FAIL missing input $$input"; exit 1; }; done

# The netlist copies of a level and its blocks. $(1) level, $(2) folder
define simulation_netlists
	@$(call simulation_inputs,$(SIMULATION_NETLIST_$(1)) $(foreach block,$(SIMULATION_BLOCKS_$(1)),$(SIMULATION_NETLIST_$(block))) \
	  $(SIMULATION_CELL_MODELS) $(SIMULATION_NETLIST_MODELS))
	@rm -rf $(2) && mkdir -p $(2)
	@$(foreach netlist,$(1) $(SIMULATION_BLOCKS_$(1)),$(call simulation_netlist,$(SIMULATION_NETLIST_$(netlist)),$(2)/$(netlist).v) &&) true
endef

# A run passes on exit 0 with its PASS line. $(1) log, $(2) verdict, as in
# "scan shift tiller_lane"
simulation_verdict = status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^PASS $(2)' $(1); then grep '^PASS $(2)' $(1); \
	elif [ $$status -eq 124 ]; then echo "FAIL $(2): over the time limit of $(SIMULATION_TIME_LIMIT) s"; false; \
	elif grep -q '^FAIL' $(1); then grep '^FAIL' $(1); false; \
	else echo "FAIL $(2): no verdict, exit $$status"; tail -5 $(1); false; fi

# SCAN SHIFT
# The chains are traced in the netlist copies first, which gives each
# chain's length and polarity to the testbench. A chain that does not run
# from scan_in[k] to scan_out[k], or a scan flop on no chain, fails there.
# $(1) level, $(2) folder holding the netlist copies
scan_shift_check = python3 tb/gates/scan_chains.py --top $(1) \
	  $(foreach netlist,$(1) $(SIMULATION_BLOCKS_$(1)),--netlist $(2)/$(netlist).v) \
	  --models $(SIMULATION_CELL_MODELS) $(SIMULATION_NETLIST_MODELS) --include $(2)/scan_chains.svh > $(2)/chains.log; \
	status=$$?; cat $(2)/chains.log; [ $$status -eq 0 ] && { \
	$(call simulation_status,$(1)_scan_tb,$(SIMULATION_CELL_MODELS),$(SIMULATION_NETLIST_MODELS) \
	  $(foreach netlist,$(1) $(SIMULATION_BLOCKS_$(1)),$(2)/$(netlist).v) tb/gates/scan_shift_check.sv \
	  tb/gates/$(1)_scan_tb.sv,$(2),$(2)/scan_shift.log,); \
	$(call simulation_verdict,$(2)/scan_shift.log,scan shift $(1)); }

.PHONY: signoff-simulation-checks signoff-scan-shift signoff-reset-states signoff-checks-fail-simulation
signoff-simulation-checks: signoff-scan-shift signoff-reset-states

signoff-scan-shift: signoff-scan-shift-tiller_lane signoff-scan-shift-tiller_top

.PHONY: signoff-scan-shift-tiller_lane signoff-scan-shift-tiller_top
signoff-scan-shift-tiller_lane signoff-scan-shift-tiller_top: signoff-scan-shift-%:
	$(call simulation_netlists,$*,$(SIMULATION_OUT)/scan_shift/$*)
	@$(call scan_shift_check,$*,$(SIMULATION_OUT)/scan_shift/$*)

# RESET STATES
# Both resets held for the shortest length that the interface allows, then
# the handshake outputs sampled for 400 cycles of their clocks. The RTL of
# each level runs the same testbench. $(1) level, $(2) folder, $(3) design
# files, $(4) view (netlist or rtl), $(5) plusargs
reset_states_check = $(call simulation_status,$(1)_reset_tb,$(if $(filter netlist,$(4)),$(SIMULATION_CELL_MODELS)), \
	  $(if $(filter netlist,$(4)),$(SIMULATION_NETLIST_MODELS),$(SIMULATION_MODELS)) $(3) tb/gates/$(1)_reset_tb.sv,,$(2)/reset_states_$(4).log,+view=$(4) $(5)); \
	$(call simulation_verdict,$(2)/reset_states_$(4).log,reset states $(1) $(4))

signoff-reset-states: signoff-reset-states-tiller_lane signoff-reset-states-tiller_top

.PHONY: signoff-reset-states-tiller_lane signoff-reset-states-tiller_top
signoff-reset-states-tiller_lane signoff-reset-states-tiller_top: signoff-reset-states-%:
	$(call simulation_netlists,$*,$(SIMULATION_OUT)/reset_states/$*)
	@$(call simulation_inputs,$(SIMULATION_RTL_$*))
	@status=0; \
	( $(call reset_states_check,$*,$(SIMULATION_OUT)/reset_states/$*,$(foreach netlist,$* $(SIMULATION_BLOCKS_$*),$(SIMULATION_OUT)/reset_states/$*/$(netlist).v),netlist) ) || status=1; \
	( $(call reset_states_check,$*,$(SIMULATION_OUT)/reset_states/$*,$(SIMULATION_RTL_$*),rtl) ) || status=1; \
	exit $$status

# CHECKS ON BAD INPUTS
# Each check runs on a lane or top that breaks its rule, and must fail with
# the expected FAIL line:
# - scan chains on a lane netlist whose SI pins of two flops in the middle
#   of chains 1 and 2 are swapped,
# - scan shift on a lane netlist with SE of a flop on chain 4 tied low,
# - reset states on a lane netlist whose res_valid register is fed from its
#   own output, so that it keeps no reset,
# - reset states on the top netlist with both resets held for 2 cycles.
SIMULATION_BAD_OUT = $(SIMULATION_OUT)/bad

# $(1) name, $(2) what the check should have caught, $(3) expected FAIL
# line, $(4) log of the failed run
define simulation_expect_fail
	@grep -E '$(3)' $(4) > /dev/null || { echo "FAIL $(1): passed $(2), or failed for another reason"; \
	  grep '^FAIL' $(4); exit 1; }
	@echo "ok: $(1) fails on $(2): $$(grep -m1 -E '$(3)' $(4))"
endef

# $(1) fault, $(2) port
simulation_fault = python3 -B tb/gates/netlist_faults.py --top tiller_lane --netlist $(SIMULATION_BAD_OUT)/good/tiller_lane.v \
	--models $(SIMULATION_CELL_MODELS) $(SIMULATION_NETLIST_MODELS) --out $(SIMULATION_BAD_OUT)/$(1)/tiller_lane.v $(1) $(2)

signoff-checks-fail-simulation:
	$(call simulation_netlists,tiller_lane,$(SIMULATION_BAD_OUT)/good)
	$(call simulation_netlists,tiller_top,$(SIMULATION_BAD_OUT)/top)
	@$(foreach fault,swap-scan-inputs scan-enable-low hold-register,mkdir -p $(SIMULATION_BAD_OUT)/$(fault) &&) true
	@$(call simulation_fault,swap-scan-inputs)
	@$(call simulation_fault,scan-enable-low)
	@$(call simulation_fault,hold-register,res_valid)
	@( $(call scan_shift_check,tiller_lane,$(SIMULATION_BAD_OUT)/swap-scan-inputs) ) > $(SIMULATION_BAD_OUT)/swap-scan-inputs.log 2>&1 \
	  && { echo "FAIL scan chains: passed two swapped SI pins"; exit 1; }; true
	$(call simulation_expect_fail,scan chains,two swapped SI pins,^FAIL scan chains tiller_lane: chain 1 starts at scan_in\[2\],$(SIMULATION_BAD_OUT)/swap-scan-inputs.log)
	@( $(call scan_shift_check,tiller_lane,$(SIMULATION_BAD_OUT)/scan-enable-low) ) > $(SIMULATION_BAD_OUT)/scan-enable-low.log 2>&1 \
	  && { echo "FAIL scan shift: passed a flop with SE tied low"; exit 1; }; true
	$(call simulation_expect_fail,scan shift,a flop with SE tied low,^FAIL scan shift tiller_lane: chain 4 of length,$(SIMULATION_BAD_OUT)/scan-enable-low.log)
	@( $(call reset_states_check,tiller_lane,$(SIMULATION_BAD_OUT)/hold-register,$(SIMULATION_BAD_OUT)/hold-register/tiller_lane.v,netlist) ) \
	  > $(SIMULATION_BAD_OUT)/hold-register.log 2>&1 && { echo "FAIL reset states: passed res_valid without reset"; exit 1; }; true
	$(call simulation_expect_fail,reset states,res_valid without reset,^FAIL reset states tiller_lane netlist: res_valid unknown,$(SIMULATION_BAD_OUT)/hold-register.log)
	@( $(call reset_states_check,tiller_top,$(SIMULATION_BAD_OUT)/top,$(SIMULATION_BAD_OUT)/top/tiller_top.v $(SIMULATION_BAD_OUT)/top/tiller_lane.v,netlist,+reset_cycles=2) ) \
	  > $(SIMULATION_BAD_OUT)/short_reset.log 2>&1 && { echo "FAIL reset states: passed a 2-cycle reset"; exit 1; }; true
	$(call simulation_expect_fail,reset states,a 2-cycle reset,^FAIL reset states tiller_top netlist: m_axis_tvalid unknown,$(SIMULATION_BAD_OUT)/short_reset.log)
	@echo "PASS every simulation check failed on its bad input"

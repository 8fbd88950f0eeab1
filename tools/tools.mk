export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

# Slow-corner Liberty of the three thresholds.
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck

# SYNTHESIS
# $(1) top module, $(2) output folder, $(3) RTL files, $(4) SDC,
# $(5) macro Liberty files, $(6) macro LEF files, $(7) modules kept whole
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	  SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" SYNTH_KEEP_MODULES="$(7)" SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTHESIS_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
endef

# LAYOUT
# The stock flow runs on the layout tool with the synthesized netlist in
# place of its own synthesis. $(1) config, $(2) work folder, $(3) design,
# $(4) netlist, $(5) SDC, $(6) targets. The copied netlist and SDC are
# marked old, so that make does not try to synthesize again.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
layout_results = $(2)/results/asap7/$(1)/base
define run_layout
	mkdir -p $(call layout_results,$(3),$(2))
	cp -p $(4) $(call layout_results,$(3),$(2))/1_2_yosys.v
	cp -p $(5) $(call layout_results,$(3),$(2))/1_2_yosys.sdc
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  -o $(call layout_results,$(3),$(2))/1_2_yosys.v \
	  -o $(call layout_results,$(3),$(2))/1_2_yosys.sdc \
	  $(6)
endef

# One session of the layout tool on a script: $(1) script, $(2) log, and
# $(3) the thread count where it is not TOOL_THREADS. The second form only
# returns the tool's status.
define layout_script
	$(LAYOUT_EXE) -exit -threads $(or $(3),$(TOOL_THREADS)) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
layout_status = $(LAYOUT_EXE) -exit -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

# EQUIVALENCE
# The placed netlist, with the scan outputs taken off, against the RTL with
# scan_en held low. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs one level down.
# $(1) top, $(2) work folder, $(3) RTL files, $(4) placed database,
# $(5) macro Liberty files, $(6) synthesis stages folder
define check_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	$(SYNTHESIS_EXE) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(5)) --remove-port scan_out \
	  --findings $(2)/inputs/reference.findings -o $(2)/inputs/reference.v $(3) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	COMPARE_DB=$(4) COMPARE_NETLIST=$(2)/inputs/placed.v \
	  $(LAYOUT_EXE) -exit -threads $(TOOL_THREADS) tools/compare_netlist.tcl > $(2)/netlist.log 2>&1 \
	  || { tail -20 $(2)/netlist.log; exit 1; }
	cp -r $(6) $(2)/inputs/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS) $(5),"$(lib)",)|' \
	  tools/equivalence.yaml.in | sed -e 's|,\]|]|' > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIVALENCE_EXE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -5 check.log; echo "equivalence exit $$status"; exit $$status
endef

# SIMULATION
# Four-state simulation without timing, at seed 1. The cell models' specify
# blocks hold only zero delays, and are left out. $(1) top module, $(2) cell
# model files, whose modules give way to any other definition, $(3) source
# files, $(4) include folder, $(5) log, $(6) plusargs. The file list goes
# beside the log, and only the status is returned.
SIMULATION_EXE ?= poppy
SIMULATION_TIME_LIMIT ?= 900
simulation_status = printf '%s\n' $(foreach model,$(2),'-v $(model)') $(3) > $(basename $(5)).f && \
	timeout $(SIMULATION_TIME_LIMIT) $(SIMULATION_EXE) sim -f $(basename $(5)).f --top $(1) -nospecify \
	  $(if $(4),+incdir+$(4)) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --seed 1 $(6) > $(5) 2>&1

# KEYED SCAN KEY SEARCH
# Review row DR-15 on the keyed top's final netlist with its lanes. The
# testbench and key_search.py come from the keyed copy. The netlists and
# output folders are the keyed revision's unless LANE_SIGNOFF_OUT,
# TOP_SIGNOFF_OUT or SIGNOFF_CHECKS_OUT are given on the command line.
KEY_SEARCH_TARGETS := keyed-key-search keyed-bad-key-search
key_search_keyed = $(patsubst $(1)=%,%,$(filter $(1)=%,$(KEYED_VARS)))
$(KEY_SEARCH_TARGETS): LANE_SIGNOFF_OUT = $(call key_search_keyed,LANE_SIGNOFF_OUT)
$(KEY_SEARCH_TARGETS): TOP_SIGNOFF_OUT = $(call key_search_keyed,TOP_SIGNOFF_OUT)
$(KEY_SEARCH_TARGETS): SIGNOFF_CHECKS_OUT = $(call key_search_keyed,SIGNOFF_CHECKS_OUT)

# The good run took 481 s of simulation on 4 threads, so it gets twice the
# limit of the other simulations.
$(KEY_SEARCH_TARGETS): SIMULATION_TIME_LIMIT = 1800

KEY_SEARCH_OUT = $(SIMULATION_OUT)/key_search
KEY_SEARCH_GATES = $(KEYED_SRC)/tb/gates
KEY_SEARCH_MODELS = $(addprefix $(KEYED_SRC)/,$(SIMULATION_NETLIST_MODELS))
KEY_SEARCH_SOURCES = $(KEYED_SRC)/tb/model/tiller_sha_pkg.sv $(KEY_SEARCH_GATES)/tiller_top_key_scan_tb.sv
KEY_SEARCH_VERDICT = key search tiller_top

# Chain trace with positions, and the direct reads. $(1) folder of the
# netlist copies
define key_search_trace
	@$(call simulation_inputs,$(KEY_SEARCH_MODELS) $(KEY_SEARCH_SOURCES) $(KEY_SEARCH_GATES)/scan_chains.py \
	  $(KEY_SEARCH_GATES)/key_search.py)
	@python3 -B $(KEY_SEARCH_GATES)/scan_chains.py --top tiller_top --netlist $(1)/tiller_top.v --netlist $(1)/tiller_lane.v \
	  --models $(SIMULATION_CELL_MODELS) $(KEY_SEARCH_MODELS) --include $(1)/scan_chains.svh \
	  --positions $(1)/positions.txt > $(1)/chains.log; status=$$?; cat $(1)/chains.log; exit $$status
	@python3 -B $(KEY_SEARCH_GATES)/key_search.py peeks --positions $(1)/positions.txt --include $(1)/key_search_peeks.svh
endef

# Simulation and search, returning only the status. A failed or late
# simulation fails the search too. $(1) folder
key_search_status = ( $(call simulation_status,tiller_top_key_scan_tb,$(SIMULATION_CELL_MODELS), \
	  $(KEY_SEARCH_MODELS) $(1)/tiller_top.v $(1)/tiller_lane.v $(KEY_SEARCH_SOURCES),$(1),$(1)/key_scan.log,); \
	simulation=$$?; \
	if [ $$simulation -eq 124 ]; then echo "FAIL $(KEY_SEARCH_VERDICT): over the time limit of $(SIMULATION_TIME_LIMIT) s"; \
	elif [ $$simulation -ne 0 ] && ! grep -q '^FAIL' $(1)/key_scan.log; then \
	  echo "FAIL $(KEY_SEARCH_VERDICT): simulation exit $$simulation"; tail -5 $(1)/key_scan.log; fi; \
	python3 -B $(KEY_SEARCH_GATES)/key_search.py search --positions $(1)/positions.txt --log $(1)/key_scan.log; \
	search=$$?; [ $$simulation -eq 0 ] && exit $$search; exit 1 ) > $(1)/key_search.log 2>&1

.PHONY: $(KEY_SEARCH_TARGETS)
keyed-key-search: $(KEYED_SRC)/applied
	$(call simulation_netlists,tiller_top,$(KEY_SEARCH_OUT)/good)
	$(call key_search_trace,$(KEY_SEARCH_OUT)/good)
	@SECONDS=0; $(call key_search_status,$(KEY_SEARCH_OUT)/good); \
	$(call simulation_verdict,$(KEY_SEARCH_OUT)/good/key_search.log,$(KEY_SEARCH_VERDICT)) \
	  && echo "key search run: $$SECONDS s in $(KEY_SEARCH_OUT)/good"

# BAD INPUT
# walk_count held at 12, the slot count, so that no walk node runs after
# rst_n. The engine that the reset cut then keeps the key in own.
KEY_SEARCH_BAD_EXPECTED = ^FAIL $(KEY_SEARCH_VERDICT): .*found in .*u_lane[0-3]/g_engine\[[0-2]\]\.u_engine\.own \([1-8] key words

keyed-bad-key-search: $(KEYED_SRC)/applied
	$(call simulation_netlists,tiller_top,$(KEY_SEARCH_OUT)/skip-walk)
	@mv $(KEY_SEARCH_OUT)/skip-walk/tiller_top.v $(KEY_SEARCH_OUT)/skip-walk/tiller_top_good.v
	@python3 -B $(KEY_SEARCH_GATES)/netlist_faults.py --top tiller_top --netlist $(KEY_SEARCH_OUT)/skip-walk/tiller_top_good.v \
	  --models $(SIMULATION_CELL_MODELS) $(KEY_SEARCH_MODELS) --out $(KEY_SEARCH_OUT)/skip-walk/tiller_top.v \
	  tie-register u_order.u_command.walk_count 12
	$(call key_search_trace,$(KEY_SEARCH_OUT)/skip-walk)
	@SECONDS=0; $(call key_search_status,$(KEY_SEARCH_OUT)/skip-walk) \
	  && { echo "FAIL $(KEY_SEARCH_VERDICT): passed the netlist whose walk is skipped"; exit 1; }; \
	echo "key search run: $$SECONDS s in $(KEY_SEARCH_OUT)/skip-walk"
	$(call simulation_expect_fail,key search,the netlist whose walk is skipped,$(KEY_SEARCH_BAD_EXPECTED),$(KEY_SEARCH_OUT)/skip-walk/key_search.log)

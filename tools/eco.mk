# CHANGED POINTS
# Two netlists of one design compared by the equivalence checker with the
# registers paired by name: each compare point whose logic differs goes on
# a line of the list, and so does each point that the checker leaves
# undecided. Any other outcome fails. $(1) old netlist, $(2) new netlist,
# $(3) work folder, $(4) Liberty files, $(5) list. With a limit of
# 1,000,000 reported differences the checker left every point undecided;
# 100,000 is well above the top's 17,106 compare points.
define changed_points
	rm -rf $(3) && mkdir -p $(3)/inputs
	cp $(1) $(3)/inputs/old.v
	cp $(2) $(3)/inputs/new.v
	{ echo "input_paths: [inputs/old.v, inputs/new.v]"; \
	  echo "verilog_design1_top: tiller_top"; echo "verilog_design2_top: tiller_top"; \
	  echo "liberty_files: [$$(printf "'%s', " $(foreach lib,$(4),$(realpath $(lib))) | sed 's/, $$//')]"; \
	  echo "registers: paired"; echo "search: points"; echo "clock: [clk, cclk]"; echo "control_rule: off"; \
	  echo "max_reported_differences: 100000"; echo "report_json: report.json"; \
	  echo "budget_wall_s: 1800"; echo "threads: $(TOOL_THREADS)"; } > $(3)/job.yaml
	cd $$(realpath $(3)) && { $(EQUIVALENCE_EXE) --config job.yaml > check.log 2>&1; echo $$? > status; }
	python3 -B tools/eco_points.py --report $(3)/report.json --status $(3)/status --log $(3)/check.log --out $(5)
endef

# The same list from a bad input: the report of a finished check with its
# last differing point taken out, which must fail on the count.
# $(1) work folder of the check, $(2) folder for the bad input
define changed_points_fails
	rm -rf $(2) && mkdir -p $(2)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); reason = report["reasons"][0]; \
	  reason["objects"] = reason["objects"][:-1]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(1)/report.json $(2)/report.json
	cp $(1)/status $(2)/status
	if python3 -B tools/eco_points.py --report $(2)/report.json --status $(2)/status --log $(1)/check.log \
	  --out $(2)/changed.txt > $(2)/points.log 2>&1; then \
	  echo "FAIL changed points: passed a report that lists one point less than it counts"; exit 1; fi
	grep -E '^changed points: [0-9]+ points differ and 0 are undecided, [0-9]+ listed' $(2)/points.log
endef

# ECO ROUTE
# The router's option that routes the named nets first and lets them give
# way last. The routed ECO hands it the nets that it touched: without it
# the 1.1 patch's ECO ended at -331.7 ps of setup at SS, with it at
# -124.9 ps (run keyed_top_eco_1).
ECO_FIRST_NETS_OPTION := -first_nets

# KEYED REVISION
# The final drop's RTL and test changes stand as patches on a copy of rtl/,
# tb/ and designs/ under build/keyed/src. The keyed levels are built by the
# base's own rules, in build folders of their own and on the copy's RTL, so
# that the same scripts apply the frozen outline, pin records, macro places,
# regions and grid to the keyed netlists. make keyed-TARGET runs the base's
# TARGET so.
KEYED := build/keyed
KEYED_SRC := $(KEYED)/src
KEYED_PATCHES := $(sort $(wildcard eco/keyed/*.patch))
KEYED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*/* designs/*.json))

# The frozen outline was set for the final drop to fill near 48% of the
# lane's core at synthesis. Our floorplan check and the pair's utilization
# check at sign-off both hold it to 48% within 1 point.
KEYED_VARS = RTL_ROOT=$(KEYED_SRC)/ LANE_BUILD=$(KEYED)/lane TOP_BUILD=$(KEYED)/top LANE_UTILIZATION=48 UTILIZATION_LISTED=keyed-lane-utilization \
	LANE_VIEWS=$(KEYED)/lane/views HANDOFF=build/handoff/keyed \
	LANE_SIGNOFF_CONFIG=signoff/tiller_lane_keyed.toml TOP_SIGNOFF_CONFIG=signoff/tiller_top_keyed.toml \
	LANE_SIGNOFF_OUT=build/signoff/tiller_lane_keyed TOP_SIGNOFF_OUT=build/signoff/tiller_top_keyed \
	SIGNOFF_CHECKS_OUT=build/signoff-checks/keyed TOP_FLAT_HOLD_INPUTS="s_axis_* scan_in*" KEYED_REVISION=1

.PHONY: keyed-source
keyed-source: $(KEYED_SRC)/applied
$(KEYED_SRC)/applied: $(KEYED_PATCHES) $(KEYED_SOURCES)
	test -n "$(KEYED_PATCHES)" || { echo "no patch under eco/keyed"; exit 1; }
	rm -rf $(KEYED_SRC) && mkdir -p $(KEYED_SRC)
	cp -r rtl tb designs $(KEYED_SRC)/
	for patch in $(KEYED_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(KEYED_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# The function checks read the copy through their design files.
function-tiller_lane_keyed function-tiller_top_keyed: $(KEYED_SRC)/applied

keyed-%: $(KEYED_SRC)/applied
	$(MAKE) --no-print-directory $(KEYED_VARS) $*

include eco/keyed/scan.mk

# CONTINUOUS INTEGRATION
# The keyed lane's function checks, and the keyed lane through global
# placement with its equivalence, early and floorplan checks, one after
# another on the keyed build. The keyed top's mutants alone took 90 min
# in run release_1_0, so the keyed top's function checks and layout run in
# make signoff only.
.PHONY: keyed-test keyed-lane-floorplan-listed
keyed-test: $(KEYED_SRC)/applied
	$(MAKE) -j 1 --no-print-directory $(KEYED_VARS) function-tiller_lane_keyed lane-place lane-eqcheck lane-early
	$(MAKE) -j 1 --no-print-directory keyed-lane-floorplan-listed

# The keyed lane's floorplan check has one listed miss (keyed-lane-utilization
# in signoff/pending): its synthesized cells fill 46.8% of the frozen core
# against 48 +/- 1. The check passes here only while that is its one
# failure, and fails once the miss is gone, so that the row is removed.
KEYED_FLOORPLAN_LOG := $(KEYED)/lane_floorplan_check.log
keyed-lane-floorplan-listed: $(KEYED_SRC)/applied
	@mkdir -p $(KEYED); \
	if $(MAKE) -j 1 --no-print-directory $(KEYED_VARS) lane-floorplan-check > $(KEYED_FLOORPLAN_LOG) 2>&1; then \
	  cat $(KEYED_FLOORPLAN_LOG); echo "FAIL keyed lane floorplan check passed: remove keyed-lane-utilization from signoff/pending"; exit 1; \
	fi; \
	cat $(KEYED_FLOORPLAN_LOG); \
	grep -q '^floorplan check: 1 failures' $(KEYED_FLOORPLAN_LOG) && \
	  grep -q '^FAIL: outline: synthesized cells and macros fill' $(KEYED_FLOORPLAN_LOG) && \
	  grep -q '^keyed-lane-utilization ' signoff/pending || \
	  { echo "FAIL keyed lane floorplan check: failed otherwise than on its listed miss"; exit 1; }; \
	echo "listed miss keyed-lane-utilization: $$(grep '^FAIL: outline' $(KEYED_FLOORPLAN_LOG))"
include eco/keyed_1_1.mk

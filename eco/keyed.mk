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

# The frozen outline was set for the final drop to fill about 48% of the
# lane's core at synthesis, which the floorplan checks then hold it to.
KEYED_VARS = RTL_ROOT=$(KEYED_SRC)/ LANE_BUILD=$(KEYED)/lane TOP_BUILD=$(KEYED)/top LANE_UTILIZATION=48 \
	LANE_VIEWS=$(KEYED)/lane/views HANDOFF=$(KEYED)/handoff \
	LANE_SIGNOFF_CONFIG=signoff/tiller_lane_keyed.toml TOP_SIGNOFF_CONFIG=signoff/tiller_top_keyed.toml \
	LANE_SIGNOFF_OUT=build/signoff/tiller_lane_keyed TOP_SIGNOFF_OUT=build/signoff/tiller_top_keyed \
	SIGNOFF_CHECKS_OUT=build/signoff-checks/keyed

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

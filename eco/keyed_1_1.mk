# KEYED REVISION 1.1
# Release 1.1 changes the keyed revision only: its RTL fix and its tests
# stand as patches under eco/keyed_1_1, applied after those of eco/keyed on
# a copy of rtl/, tb/ and designs/ in build/keyed11/src. Release 1.0's keyed
# revision is still built from eco/keyed alone in build/keyed (make
# keyed-TARGET). build/keyed11/on_1_0/src takes the 1.1 tests alone on the
# 1.0 keyed RTL, to show each new test failing there.
KEYED11 := build/keyed11
KEYED11_SRC := $(KEYED11)/src
KEYED11_ON_1_0_SRC := $(KEYED11)/on_1_0/src
KEYED11_PATCHES := $(sort $(wildcard eco/keyed_1_1/*.patch))
KEYED11_TB_PATCHES := $(filter eco/keyed_1_1/tb%.patch,$(KEYED11_PATCHES))

# $(1) folder, $(2) patches
define keyed11_copy
	test -n "$(2)" || { echo "no patch under eco/keyed_1_1"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb designs $(1)/
	for patch in $(KEYED_PATCHES) $(2); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $(1)/applied
endef

.PHONY: keyed11-source keyed11-on-1-0-source
keyed11-source: $(KEYED11_SRC)/applied
keyed11-on-1-0-source: $(KEYED11_ON_1_0_SRC)/applied
$(KEYED11_SRC)/applied: $(KEYED_PATCHES) $(KEYED11_PATCHES) $(KEYED_SOURCES)
	$(call keyed11_copy,$(KEYED11_SRC),$(KEYED11_PATCHES))
$(KEYED11_ON_1_0_SRC)/applied: $(KEYED_PATCHES) $(KEYED11_TB_PATCHES) $(KEYED_SOURCES)
	$(call keyed11_copy,$(KEYED11_ON_1_0_SRC),$(KEYED11_TB_PATCHES))
include eco/keyed_1_1_layout.mk

# NEW LAYOUT IN THE FROZEN FLOORPLAN
# The routed ECO of the 1.1 RTL into the 1.0 keyed top (eco/keyed_1_1_layout.mk)
# missed setup by 121.8 ps at SS (run keyed_top_eco_1), so release 1.1 lays
# the keyed top out anew, by the keyed revision's rules: the frozen outline,
# pin records, macro places, regions and grid, on the 1.1 netlist, in
# build/keyed11/top_new, against release 1.0's keyed lane. Its routed ECO
# reads the constraints again after extraction. make keyed11-TARGET runs
# the base's TARGET so (for example make keyed11-top-final).
KEYED11_TOP := $(KEYED11)/top_new
KEYED11_LANE_RTL = $(KEYED_SRC)/rtl/tiller_pkg.sv $(KEYED_SRC)/rtl/common/tiller_clock_gate.sv \
	$(KEYED_SRC)/rtl/common/tiller_regfile_64x64.sv $(sort $(wildcard $(KEYED_SRC)/rtl/lane/*.sv))
KEYED11_VARS = $(KEYED_VARS) RTL_ROOT=$(KEYED11_SRC)/ LANE_RTL="$(KEYED11_LANE_RTL)" TOP_BUILD=$(KEYED11_TOP) \
	TOP_ECO_SCRIPT=layout_eco_extracted.tcl TOP_EXTRA_INPUTS_6_1_shift_eco=flow/scripts/layout_eco.tcl \
	TOP_EXTRA_INPUTS_6_final=flow/scripts/layout_eco.tcl HANDOFF=build/handoff/keyed11 \
	TOP_SIGNOFF_CONFIG=signoff/tiller_top_keyed_1_1.toml TOP_SIGNOFF_OUT=build/signoff/tiller_top_keyed_1_1 \
	SIGNOFF_CHECKS_OUT=build/signoff-checks/keyed11 TOP_IMAGE_FILE=doc/images/tiller_top_keyed_1_1_routed.png

keyed11-%: $(KEYED_SRC)/applied $(KEYED11_SRC)/applied
	$(MAKE) --no-print-directory $(KEYED11_VARS) $*

# RELEASE 1.1 SIGN-OFF
# The 1.1 keyed top's sign-off run, then our checks across the 1.1 pair
# (release 1.0's keyed lane and the 1.1 top), the scan and reset
# simulations and the key search on its netlist, each step even when one
# before it failed.
.PHONY: layouts-keyed11 signoff-keyed11
layouts-keyed11: $(KEYED_SRC)/applied $(KEYED11_SRC)/applied
	$(MAKE) -j 1 $(KEYED11_VARS) top-final

signoff-keyed11: $(KEYED_SRC)/applied $(KEYED11_SRC)/applied
	status=0; \
	$(MAKE) -j 1 $(KEYED11_VARS) top-final top-signoff || status=1; \
	$(MAKE) -j 1 $(KEYED11_VARS) signoff-layout-checks || status=1; \
	$(MAKE) -j 1 $(KEYED11_VARS) signoff-simulation-checks || status=1; \
	$(MAKE) -j 1 $(KEYED11_VARS) keyed-key-search keyed-bad-key-search || status=1; \
	exit $$status

# The hand-off views of the 1.1 pair, with those of both revisions.
ifeq ($(KEYED_REVISION),)
handoff: keyed11-handoff
endif

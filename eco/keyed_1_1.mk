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

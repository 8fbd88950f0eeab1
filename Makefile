# Tiller-ITE build and checks. Every result is rebuilt from committed files
# into build/, which may be a link to a cache folder.

SHELL := /bin/bash
export TMPDIR ?= /tmp

LEVELS := tiller_lane tiller_top

.PHONY: test function model flow signoff clean
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include model/model.mk

# The protocol models need the Murphi compiler from Debian's rumur package.
.PHONY: model-tools
model model-findings: model-tools
model-tools:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# FUNCTION CHECKS
# The testbenches and mutants of each level, judged by the sign-off command.
function: $(addprefix function-,$(LEVELS))

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.function

# CONTINUOUS INTEGRATION
# Function checks, the lane through global placement, equivalence of that
# netlist, early constraint checks of both levels and the floorplan check.
test: function lane-place lane-eqcheck lane-early top-early lane-floorplan-check checks-fail

clean:
	rm -rf build/*

# Tiller-ITE build and checks. Every result is rebuilt from committed files
# into build/, which may be a link to a cache folder.

SHELL := /bin/bash
export TMPDIR ?= /tmp

LEVELS := tiller_lane tiller_top

.PHONY: test function model flow signoff clean
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/signoff/checks.mk
include flow/signoff/simulation.mk
include model/model.mk
include eco/keyed.mk

# The protocol models need the Murphi compiler from Debian's rumur package.
.PHONY: model-tools
model model-findings: model-tools
model-tools:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# FUNCTION CHECKS
# The testbenches, their coverage of the RTL and the mutants of each level,
# judged by the sign-off command.
function: $(addprefix function-,$(LEVELS))

# Cores for each level's run. The top's mutants take the longest.
FUNCTION_THREADS_tiller_lane ?= 3
FUNCTION_THREADS_tiller_top ?= 8
FUNCTION_THREADS_tiller_lane_keyed ?= 3
FUNCTION_THREADS_tiller_top_keyed ?= 8

function-%:
	signoff run signoff/$*.toml -j $(FUNCTION_THREADS_$*) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$*.function

# CONTINUOUS INTEGRATION
# Function checks, the lane through global placement, equivalence of that
# netlist, early constraint checks of both levels and the floorplan checks,
# the keyed lane's share of these (eco/keyed.mk), the keyed top's design and
# bench checks, and the manifest comparison on its bad inputs.
# The function checks run beside the layout steps, which take TOOL_THREADS
# each, so that four jobs at a time keep the machine's 15 cores busy.
TEST_JOBS ?= 4
TEST_PARTS := function lane-place lane-eqcheck lane-early top-early lane-floorplan-check top-floorplan-check checks-fail \
	keyed-test bench-tiller_top_keyed manifest-check-fails

# The keyed top's design and bench checks, on release 1.1, whose bench adds
# the stream tests to release 1.0's. Its coverage and mutants run in make
# signoff only.
BENCH_THREADS ?= 2
.PHONY: bench-tiller_top_keyed
bench-tiller_top_keyed: $(KEYED11_SRC)/applied
	signoff run signoff/tiller_top_keyed_1_1.toml -j $(BENCH_THREADS) --only lock,design,bench \
	  --out build/signoff/tiller_top_keyed_1_1.bench

.PHONY: test-parts
test:
	$(MAKE) -j $(TEST_JOBS) --output-sync=target test-parts

test-parts: $(TEST_PARTS)

# SIGN-OFF
# Both revisions of both levels from the RTL to GDS, the sign-off command on
# each, the hand-off views, our own checks across the levels of each pair
# and each of these on a bad input. The keyed levels' frozen checks compare
# them with the base's final layouts, so all four layouts are built first,
# the two revisions side by side. Then the two revisions' sign-off runs and
# checks go side by side, each step after the other within a revision, with
# SIGNOFF_JOB_THREADS cores for each sign-off run. Every step runs even when
# one before it failed, and the target fails if any did. It ends with the
# hand-off views and the comparison of their manifest with the release's.
SIGNOFF_JOB_THREADS ?= 7

.PHONY: layouts-base layouts-keyed signoff-base signoff-keyed
signoff:
	status=0; \
	$(MAKE) -j 2 layouts-base layouts-keyed || status=1; \
	$(MAKE) -j 2 SIGNOFF_THREADS=$(SIGNOFF_JOB_THREADS) signoff-base signoff-keyed || status=1; \
	$(MAKE) -j 1 handoff || status=1; \
	$(MAKE) -j 1 manifest-check || status=1; \
	exit $$status

layouts-base:
	$(MAKE) -j 1 lane-final top-final

layouts-keyed: $(KEYED_SRC)/applied
	$(MAKE) -j 1 $(KEYED_VARS) lane-final lane-views
	$(MAKE) -j 1 layouts-keyed11

signoff-base:
	status=0; \
	$(MAKE) -j 1 lane-final lane-signoff || status=1; \
	$(MAKE) -j 1 top-final top-signoff || status=1; \
	$(MAKE) -j 1 signoff-layout-checks || status=1; \
	$(MAKE) -j 1 signoff-simulation-checks || status=1; \
	$(MAKE) -j 1 signoff-checks-fail-layout || status=1; \
	$(MAKE) -j 1 signoff-checks-fail-simulation || status=1; \
	exit $$status

signoff-keyed: $(KEYED_SRC)/applied
	status=0; \
	$(MAKE) -j 1 $(KEYED_VARS) lane-final lane-signoff || status=1; \
	$(MAKE) -j 1 signoff-keyed11 || status=1; \
	exit $$status

clean:
	rm -rf build/*

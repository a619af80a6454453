# GAIRDNER-L1D build
#
# make test      what CI runs: sign-off of sources, bench, mutants and coverage of the frozen and the changed RTL, the
#                slice to global placement, early checks
# make sim       the bench alone, every run
# make model     protocol models (outside CI)
# make signoff   every level to GDS, the sign-off command and the project's own checks, base and ECO
# make sim-eco   the bench with +eco=1 on the RTL patched with the late change (eco/)

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
NUM_FILL_BUFFERS ?= 20
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_ARGS ?=

.PHONY: all test model sim clean signoff
all: test

include tools/tools.mk
include tb/scan/scan.mk
include tools/sim.mk
include tb/tb.mk
include model/model.mk

# The changed design's targets are read only when one of them is asked for,
# so that the frozen build never reads eco/.
ifneq ($(filter eco-% %-eco,$(MAKECMDGOALS)),)
include eco/eco.mk
endif

# The compact derivative's targets end in -compact and build in $(BUILD)/compact.
ifneq ($(filter %-compact,$(MAKECMDGOALS)),)
include tools/compact.mk
endif

# CONTINUOUS INTEGRATION
# Sign-off of the sources, the bench, mutants and coverage at both levels of
# the frozen RTL and of the changed RTL that the compact derivative releases,
# the slice through global placement with its checks, and the early
# constraint checks. The top's early check reads the placed slice's timing
# views, so that paths into the slices are judged too.
CI_OUT = $(BUILD)/ci

.PHONY: ci-function-l1d_slice ci-function-gairdner_l1d ci-function-l1d_slice_compact ci-function-gairdner_l1d_compact \
  ci-eco-rtl ci-eco-configs ci-flow
test: tools-present ci-function-l1d_slice ci-function-gairdner_l1d ci-eco-rtl ci-function-l1d_slice_compact \
  ci-function-gairdner_l1d_compact ci-eco-configs ci-flow

ci-function-l1d_slice ci-function-gairdner_l1d ci-function-l1d_slice_compact ci-function-gairdner_l1d_compact: ci-function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$*

# CHANGED RTL
# The patch is applied to copies of the frozen sources for both changed
# designs, failing on an offset or fuzz. The base's changed configurations
# read the copy in $(BUILD)/eco and the compact ones the copy in
# $(BUILD)/compact/eco, which must hold the same files.
ci-function-l1d_slice_compact ci-function-gairdner_l1d_compact ci-eco-configs: ci-eco-rtl

ci-eco-rtl:
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory eco-rtl BUILD=$(BUILD)/compact
	diff -r $(BUILD)/eco/rtl $(BUILD)/compact/eco/rtl

ci-eco-configs:
	signoff run signoff/l1d_slice_eco.toml --only lock,design --out $(CI_OUT)/l1d_slice_eco
	signoff run signoff/gairdner_l1d_eco.toml --only lock,design --out $(CI_OUT)/gairdner_l1d_eco

ci-flow: check-floorplan-slice check-floorplan-case equivalence-placed-slice early-placed-slice slice-views early-gairdner_l1d

# RELEASE
# Every level from the RTL to GDS, the top laid out over the routed slice's
# views, with the hand-off of both. The slice is then judged with the
# project's own checks of the base on one set of cores, while the changed
# design (ECO) is laid out on those databases on the other set and judged the
# same way. A failing step does not stop the others, and the exit status is
# theirs. Each half keeps the layout's thread count, so that it repeats.
# SIGNOFF_ARGS=--record writes the figures of a new layout to runs/signoff.csv.
BASE_CORES ?= 0-6
ECO_CORES ?= 7-14
ALL_CORES ?= 0-14
SIGNOFF_THREADS ?= 7
TOP_SIGNOFF_THREADS ?= 14

.PHONY: release-layout release-checks release-judge-base release-judge-eco release-judge-tops
signoff:
	status=0; \
	$(MAKE) release-layout SLICE_VIEW_STAGE=6_final || exit 1; \
	$(MAKE) -k -j 2 -O release-judge-base release-judge-eco SLICE_VIEW_STAGE=6_final || status=1; \
	$(MAKE) -k release-judge-tops SLICE_VIEW_STAGE=6_final || status=1; \
	exit $$status

release-judge-base:
	status=0; \
	taskset -c $(BASE_CORES) signoff run signoff/l1d_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -j 1 -k release-checks CORES=$(BASE_CORES) || status=1; \
	exit $$status

release-judge-eco:
	status=0; \
	$(MAKE) -j 1 eco-slice eco-views eco-top handoff-eco CORES=$(ECO_CORES) || status=1; \
	taskset -c $(ECO_CORES) signoff run signoff/l1d_slice_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/l1d_slice_eco || status=1; \
	$(MAKE) -j 1 -k eco-checks CORES=$(ECO_CORES) || status=1; \
	exit $$status

# A top's sign-off run holds up to 30 GB in its first half hour, while most
# of its checks run at once, and two at once ran out of the machine's 48 GB,
# so the tops are judged one after the other on every core. Each reads its
# slice's report.
release-judge-tops:
	status=0; \
	taskset -c $(ALL_CORES) signoff run signoff/gairdner_l1d.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	taskset -c $(ALL_CORES) signoff run signoff/gairdner_l1d_eco.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/gairdner_l1d_eco || status=1; \
	exit $$status

release-layout: final-slice slice-views final-top handoff

release-checks: check-final flat-timing scan-shift-slice scan-shift-top reset-4state

clean:
	rm -rf $(BUILD)/*

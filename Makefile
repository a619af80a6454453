# GAIRDNER-L1D build
#
# make test      what CI runs: sign-off of sources, bench and mutants, the slice to global placement, early checks
# make sim       the bench alone, every run
# make model     protocol models (outside CI)

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
NUM_FILL_BUFFERS ?= 16
CI_CHECKS ?= lock,design,bench,mutants

.PHONY: all test model sim clean
all: test

include tools/tools.mk
include tools/sim.mk
include tb/tb.mk
include model/model.mk

# CONTINUOUS INTEGRATION
# Sign-off of the sources, the bench and mutants at both levels, the slice
# through global placement with its checks, and the early constraint checks.
# The top's early check reads the placed slice's timing views, so that paths
# into the slices are judged too.
CI_OUT = $(BUILD)/ci

.PHONY: ci-function-l1d_slice ci-function-gairdner_l1d ci-flow
test: tools-present ci-function-l1d_slice ci-function-gairdner_l1d ci-flow

ci-function-l1d_slice ci-function-gairdner_l1d: ci-function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$*

ci-flow: check-floorplan-slice check-floorplan-case eqcheck-placed-slice early-placed-slice slice-views early-gairdner_l1d

clean:
	rm -rf $(BUILD)/*

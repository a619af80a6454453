# GAIRDNER-L1D build
#
# make test      what CI runs: sign-off of sources and bench, flow to global placement, early checks
# make model     protocol models (outside CI)
# make signoff   every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
NUM_FILL_BUFFERS ?= 16

.PHONY: all test model sim signoff handoff clean
all: test

include tools/tools.mk
include tools/sim.mk
include tb/tb.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/*

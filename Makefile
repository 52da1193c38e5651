# Ceiba-SPM build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test test-model test-function test-flow top-early-synth signoff clean

all: test

include flow/spm_bank.mk
include flow/ceiba_spm.mk
include tb/bench.mk
include model/model.mk
-include scan/scan.mk
-include power/power.mk

# TEST (CI)
# The function checks, the bank flow through global placement with its
# floorplan and scan check, and the early sign-off of both levels.
test: test-model test-function test-flow

test-model:
	/usr/bin/python3 -m pytest -q tests/test_model.py

SIGNOFF_FUNCTION := lock,design,bench

test-function:
	signoff run signoff/spm_bank.toml --only $(SIGNOFF_FUNCTION)
	signoff run signoff/ceiba_spm.toml --only $(SIGNOFF_FUNCTION)

test-flow: bank-place bank-check bank-early top-early-synth

# CI places only the partition, so the top is judged on its synthesized netlist.
top-early-synth: $(TOP_BUILD)/synth.v
	signoff run signoff/ceiba_spm.toml --early $(TOP_BUILD)/synth.v --out build/signoff/ceiba_spm.early-synth

clean:
	rm -rf build/*

# Ceiba-SPM build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test test-model test-function-bank test-function-top top-early-synth clean

all: test

include flow/spm_bank.mk
include flow/ceiba_spm.mk
include tb/bench.mk
include model/model.mk
-include scan/scan.mk
-include power/power.mk

# TEST (CI)
# The reference model's tests, sign-off's function checks at both levels, the
# bank flow through global placement with its floorplan and scan check, and the
# early sign-off of both levels. Every step runs, and a tally closes the run.
TEST_STEPS := test-model test-function-bank test-function-top bank-place bank-check bank-early top-early-synth

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "=== make $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-model:
	/usr/bin/python3 -m pytest -q tests/test_model.py

SIGNOFF_FUNCTION := lock,design,bench,mutants

test-function-bank:
	signoff run signoff/spm_bank.toml --only $(SIGNOFF_FUNCTION)

test-function-top:
	signoff run signoff/ceiba_spm.toml --only $(SIGNOFF_FUNCTION)

# CI places only the partition, so the top is judged on its synthesized netlist.
top-early-synth: $(TOP_BUILD)/synth.v
	signoff run signoff/ceiba_spm.toml --early $(TOP_BUILD)/synth.v --out build/signoff/ceiba_spm.early-synth

clean:
	rm -rf build/*

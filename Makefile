# Ceiba-SPM build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test signoff clean

all: test

-include flow/spm_bank.mk
-include flow/ceiba_spm.mk
-include tb/bench.mk
-include model/model.mk

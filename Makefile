# Ceiba-SPM build and test entry points

SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test test-model test-function-bank test-function-top top-early-synth clean \
        signoff signoff-spm_bank signoff-ceiba_spm handoff top-check scan-entry-check

all: test

include flow/spm_bank.mk
include flow/ceiba_spm.mk
include tb/bench.mk
include model/model.mk
-include scan/scan.mk
-include power/power.mk
include flow/flat/flat.mk

# TEST (CI)
# The reference model's tests, sign-off's function checks at both levels, the
# register crossing check, the bank flow through global placement with its floorplan and scan check, and the
# early sign-off of both levels. Every step runs, and a tally closes the run.
TEST_STEPS := test-model test-function-bank test-function-top crossing-check bank-place bank-check bank-early top-early-synth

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

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

test-function-bank:
	signoff run signoff/spm_bank.toml --only $(SIGNOFF_FUNCTION)

test-function-top:
	signoff run signoff/ceiba_spm.toml --only $(SIGNOFF_FUNCTION)

# CI places only the partition, so the top is judged on its synthesized netlist.
top-early-synth: $(TOP_BUILD)/synth.v
	signoff run signoff/ceiba_spm.toml --early $(TOP_BUILD)/synth.v --out build/signoff/ceiba_spm.early-synth

# SIGN-OFF RUN
# Both levels are built to GDS and views, sign-off judges each level in full, and the project's
# own checks follow. As in the CI set, every step runs and a tally closes the run. A step whose
# stage failed earlier tries that stage again, so a broken stage costs its time more than once.
# The build steps run one after another. The judging steps then run in lanes side by side: the
# steps of one lane run in order, since each reads what the one before it wrote (the chain
# descriptions, the idle power), and no two lanes write the same files. The top's sign-off,
# whose layout checks take hours, has a lane of its own. The tally lists the steps in the order
# of SIGNOFF_STEPS, whatever order they ended in.
SIGNOFF_WORK  := build/make-signoff
SIGNOFF_FLAGS ?= -j 4 --record   # the full runs renew runs/signoff.csv
SIGNOFF_BUILD := bank-eco bank-final bank-views \
                 top-synth top-floorplan top-pdn top-bumps top-scan top-place \
                 top-cts top-grt top-route top-eco top-final top-views
SIGNOFF_LANES ?= signoff-ceiba_spm \
                 signoff-spm_bank,xcheck,cell-mix,bank-check,top-check \
                 scan-describe,scan-shift,scan-entry-check,handoff \
                 idle-power,ir-check \
                 flat-timing
comma         := ,
SIGNOFF_STEPS := $(SIGNOFF_BUILD) $(subst $(comma), ,$(SIGNOFF_LANES))
# The loop calls make through a variable of its own, so that make -n signoff lists the steps
# and does not run them.
SIGNOFF_MAKE  := $(MAKE) --no-print-directory

# One step: its log, and a line 'PASS step (seconds)' or 'FAIL step (seconds)' in its own file.
define signoff_step
start=$$(date +%s); \
if $(SIGNOFF_MAKE) $(1) > $(SIGNOFF_WORK)/logs/$(1).log 2>&1; \
then result=PASS; else result=FAIL; fi; \
echo "$$result $(1) ($$(( $$(date +%s) - start )) s)" | tee $(SIGNOFF_WORK)/steps/$(1)
endef

signoff:
	@rm -rf $(SIGNOFF_WORK)/steps; mkdir -p $(SIGNOFF_WORK)/logs $(SIGNOFF_WORK)/steps; \
	results=$(SIGNOFF_WORK)/results.txt; \
	echo "make signoff on $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes'), started $$(date -u '+%F %T') UTC" > $$results; \
	$(foreach step,$(SIGNOFF_BUILD),echo "=== make $(step)"; $(call signoff_step,$(step));) \
	$(foreach lane,$(SIGNOFF_LANES),( $(foreach step,$(subst $(comma), ,$(lane)),echo "=== make $(step)"; $(call signoff_step,$(step));) ) & ) \
	wait; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  line=$$(cat $(SIGNOFF_WORK)/steps/$$step 2>/dev/null || echo "FAIL $$step (no result)"); \
	  echo "$$line" >> $$results; \
	  case "$$line" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed, ended $$(date -u '+%F %T') UTC" >> $$results; \
	cat $$results; \
	[ $$failed -eq 0 ]

# Sign-off of one level, in full. Only SIGNOFF PASS passes the step: OPEN leaves the level not
# signed off, although the command exits with 0.
signoff-spm_bank signoff-ceiba_spm: signoff-%:
	@mkdir -p $(SIGNOFF_WORK)
	set -o pipefail; signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*.full \
	  | tee $(SIGNOFF_WORK)/signoff_$*.log
	tail -1 $(SIGNOFF_WORK)/signoff_$*.log | grep -q "^SIGNOFF PASS"

# TOP FLOORPLAN CHECK
# The partition rows and channels, keep-outs, pin sides, layers and scan enable of the top, on
# its final database once there is one, so that the routed layers are judged too. Its chains
# are traced by scan-describe.
TOP_CHECK_DB ?= $(firstword $(wildcard $(TOP_BUILD)/final.odb) $(TOP_BUILD)/placed.odb)

top-check: $(TOP_CHECK_DB)
	openroad -python -no_init -exit scripts/check_floorplan.py --level ceiba_spm \
	  --db $(TOP_CHECK_DB) --floorplan $(TOP_BUILD)/floorplan.odb

# SCAN ENTRY CHECK
# The top's functional SDC cuts clk_core paths into the partitions' scan_in pins. This check
# holds that false path to the partition netlist, and then runs on the hand-written cases under
# tests/cases/scan_entry, of which only good.v may pass. Each bad case must fail for its reason.
BANK_NETLIST      ?= build/spm_bank/final.v
SCAN_ENTRY        := python3 scripts/check_scan_entry.py
SCAN_ENTRY_CASES  := tests/cases/scan_entry
SCAN_ENTRY_CHAINS := $(SCAN_ENTRY_CASES)/two.chains
SCAN_ENTRY_WORK   := build/scan-entry-check

# case, chain description, expected line
define scan_entry_bad
	if $(SCAN_ENTRY) --netlist $(SCAN_ENTRY_CASES)/$(1).v --chains $(2) > $(SCAN_ENTRY_WORK)/$(1).log; \
	  then echo "check_scan_entry.py passed $(1).v"; exit 1; fi
	grep -F "$(3)" $(SCAN_ENTRY_WORK)/$(1).log

endef

scan-entry-check:
	@mkdir -p $(SCAN_ENTRY_WORK)
	$(SCAN_ENTRY) --netlist $(BANK_NETLIST)
	$(SCAN_ENTRY) --netlist $(SCAN_ENTRY_CASES)/good.v --chains $(SCAN_ENTRY_CHAINS)
	$(call scan_entry_bad,d_load,$(SCAN_ENTRY_CHAINS),pin D)
	$(call scan_entry_bad,se_test_mode,$(SCAN_ENTRY_CHAINS),reaches input port test_mode)
	$(call scan_entry_bad,se_inverted,$(SCAN_ENTRY_CHAINS),1 inversions (odd))
	$(call scan_entry_bad,se_gate,$(SCAN_ENTRY_CHAINS),not a buffer or inverter)
	$(call scan_entry_bad,unparsed,$(SCAN_ENTRY_CHAINS),unparsed statement)
	$(call scan_entry_bad,good,scan/spm_bank.chains,scan_in bits against)
	$(call scan_entry_bad,missing,$(SCAN_ENTRY_CHAINS),not found)

# HAND-OFF
# Each level's views as integration takes them, renamed after the level, with one SDC per mode,
# the commit they were built from and a manifest of SHA-256 sums. The SDCs are the modes'
# constraints as sign-off reads them, written back by the timer on the final database at the
# slow corner, so that they stand alone (the port budgets name the register clock pin they
# count from). Nothing else is built here, and a missing view stops the target.
HANDOFF_DIR     := build/handoff
HANDOFF_MODES   := func shift capture
# The partition also gives the mean clock arrival of its registers at each corner, which the
# top balances its tree against.
handoff_corners = slow fast typical
handoff_views = build/$(1)/final.gds=$(1).gds build/$(1)/final.v=$(1).v \
                build/$(1)/views/$(1).lef=$(1).lef scan/$(1).chains=$(1).chains \
                $(foreach corner,$(call handoff_corners,$(1)),build/$(1)/views/$(1)_$(corner).lib=$(1)_$(corner).lib \
                  build/$(1)/views/$(1)_$(corner).spef=$(1)_$(corner).spef \
                  $(if $(filter spm_bank,$(1)),build/$(1)/views/$(1)_$(corner).insertion=$(1)_$(corner).insertion))
# The partition's interface constraints hold in every mode.
handoff_sdc = constraints/$(1)/$(2).sdc $(if $(filter spm_bank,$(1)),constraints/spm_bank/interface.sdc)

handoff:
	@missing=0; \
	for pair in $(foreach level,spm_bank ceiba_spm,$(call handoff_views,$(level)) build/$(level)/final.odb=); do \
	  [ -f $${pair%%=*} ] || { echo "handoff: $${pair%%=*} is missing"; missing=$$((missing + 1)); }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: $$missing files missing"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	@for level in spm_bank ceiba_spm; do mkdir -p $(HANDOFF_DIR)/$$level/logs; done
	@$(foreach level,spm_bank ceiba_spm,for pair in $(call handoff_views,$(level)); do \
	  cp $${pair%%=*} $(HANDOFF_DIR)/$(level)/$${pair#*=}; done; \
	  $(foreach mode,$(HANDOFF_MODES),LEVEL=$(level) DB=build/$(level)/final.odb \
	    SPEF=build/$(level)/views/$(level)_slow.spef SDC="$(call handoff_sdc,$(level),$(mode))" \
	    OUT=$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc LIBRARY_LIST=$(BANK_BUILD)/libraries.txt \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads 4 flow/common/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/$(level)/logs/sdc_$(mode).log 2>&1 && test -s $(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc \
	    || { tail -5 $(HANDOFF_DIR)/$(level)/logs/sdc_$(mode).log; echo "handoff: $(level) $(mode) SDC not written"; exit 1; };) \
	  echo "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $(HANDOFF_DIR)/$(level)/commit; \
	  mv $(HANDOFF_DIR)/$(level)/logs $(HANDOFF_DIR)/$(level)_sdc_logs; \
	  (cd $(HANDOFF_DIR)/$(level) && sha256sum $$(ls | grep -vx manifest.sha256) > manifest.sha256);)
	@for level in spm_bank ceiba_spm; do echo "$(HANDOFF_DIR)/$$level: $$(wc -l < $(HANDOFF_DIR)/$$level/manifest.sha256) files"; done

clean:
	rm -rf build/*

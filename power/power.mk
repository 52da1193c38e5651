# SETTINGS
# Each level is judged on its final database, or before that on its latest stage. Either can be
# named on the command line.
POWER_WORK   := build/power-check
POWER_STAGES := final routed grt cts placed
power_database = $(or $(firstword $(wildcard $(foreach stage,$(POWER_STAGES),build/$(1)/$(stage).odb))),build/$(1)/placed.odb)
POWER_BANK_DB ?= $(call power_database,spm_bank)
POWER_TOP_DB  ?= $(call power_database,ceiba_spm)

.PHONY: cell-mix

# CELL MIX
# Each level writes its own verdict, and the target fails if either is not PASS.
cell-mix:
	@mkdir -p $(POWER_WORK)
	@for level in spm_bank ceiba_spm; do \
	  db=$$([ $$level = spm_bank ] && echo $(POWER_BANK_DB) || echo $(POWER_TOP_DB)); \
	  rm -f $(POWER_WORK)/cell_mix_$$level.txt; \
	  LEVEL=$$level DB=$$db RESULT=$(POWER_WORK)/cell_mix_$$level.txt \
	    openroad -no_init -exit scripts/power/cell_mix.tcl > $(POWER_WORK)/cell_mix_$$level.log 2>&1; \
	  [ -f $(POWER_WORK)/cell_mix_$$level.txt ] || { tail -5 $(POWER_WORK)/cell_mix_$$level.log; \
	    echo "cell-mix: $$level could not be judged"; }; \
	done
	@cat $(POWER_WORK)/cell_mix_spm_bank.txt $(POWER_WORK)/cell_mix_ceiba_spm.txt 2>/dev/null || true
	@test "$$(tail -1 $(POWER_WORK)/cell_mix_spm_bank.txt 2>/dev/null)" = PASS
	@test "$$(tail -1 $(POWER_WORK)/cell_mix_ceiba_spm.txt 2>/dev/null)" = PASS

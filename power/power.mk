# SETTINGS
# Each level is judged on its final database, or before that on its latest stage. Either can be
# named on the command line, as can the bump file.
POWER_WORK   := build/power-check
POWER_STAGES := final routed grt cts placed
power_database = $(or $(firstword $(wildcard $(foreach stage,$(POWER_STAGES),build/$(1)/$(stage).odb))),build/$(1)/placed.odb)
POWER_BANK_DB ?= $(call power_database,spm_bank)
POWER_TOP_DB  ?= $(call power_database,ceiba_spm)
POWER_BUMPS   ?= signoff/ceiba_spm.bumps.toml
POWER_DUMP    := scripts/power/activity.py scripts/power/netlist.tcl scripts/power/power_harness.sv
POWER_BENCH   := designs/ceiba_spm.json $(wildcard tb/*.sv tb/*.svh sim/*.sv)

.PHONY: cell-mix idle-power ir-check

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

# ACTIVITY
# The bench's workload run on RTL gives the busy and idle windows. The netlists of both
# databases are then simulated under the same bench, once for each window, and the dumps are
# turned into activity files for the top and for each partition copy.
POWER_ACTIVITY ?= $(POWER_WORK)/activity

$(POWER_WORK)/activity/activity.json: $(POWER_BANK_DB) $(POWER_TOP_DB) $(POWER_DUMP) $(POWER_BENCH)
	rm -f $@
	python3 scripts/power/activity.py --top-db $(POWER_TOP_DB) --bank-db $(POWER_BANK_DB) \
	  --work $(POWER_WORK)/activity

# IDLE POWER
POWER_IDLE = python3 scripts/power/idle_power.py --activity $(POWER_ACTIVITY) --top-db $(POWER_TOP_DB) \
             --bank-db $(POWER_BANK_DB) --work $(POWER_WORK)/idle

idle-power: $(POWER_ACTIVITY)/activity.json
	$(POWER_IDLE)

# STATIC IR DROP
# The partition copies draw the power that the idle-power step finds for them, so that step
# runs first. Its own verdict does not stop this one, but a failure to run does.
ir-check: $(POWER_ACTIVITY)/activity.json
	$(POWER_IDLE) > /dev/null || test -f $(POWER_WORK)/idle/result.json
	python3 scripts/power/ir_check.py --activity $(POWER_ACTIVITY) --idle $(POWER_WORK)/idle \
	  --top-db $(POWER_TOP_DB) --bank-db $(POWER_BANK_DB) --bumps $(POWER_BUMPS) --work $(POWER_WORK)/ir

TOP_BUILD   := build/ceiba_spm
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_ORFS    := $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS := $(TOP_ORFS)/results/asap7/ceiba_spm/base
TOP_CONFIG  := $(abspath flow/ceiba_spm/config.mk)

TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/bank/*.sv sim/fakeram*.sv)
TOP_SDC := $(wildcard constraints/ceiba_spm/*.sdc)
TOP_TCL := flow/ceiba_spm/libraries.tcl
TOP_BANK_LEF := build/spm_bank/views/spm_bank.lef
TOP_BANK_LIBS := build/spm_bank/views/spm_bank_slow.lib build/spm_bank/views/spm_bank_fast.lib

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

TOP_OPENROAD = set -o pipefail; rm -f $@; mkdir -p $(TOP_LOGS); openroad -exit -no_init -threads 4

.PHONY: top-synth top-floorplan top-pdn top-bumps top-scan top-place top-early top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-bumps: signoff/ceiba_spm.bumps.toml
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/placed.odb

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) flow/ceiba_spm/config.mk flow/ceiba_spm/drop_block_parameters.py
	mkdir -p $(TOP_LOGS)
	rm -f $(TOP_RESULTS)/1_*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) \
	    NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_RESULTS)/1_2_yosys.v \
	    > $(TOP_LOGS)/synth.log 2>&1
	python3 flow/ceiba_spm/drop_block_parameters.py $(TOP_RESULTS)/1_2_yosys.v $@
	grep -A3 "Chip area" $(TOP_ORFS)/reports/asap7/ceiba_spm/base/synth_stat.txt | head -4

# PARTITION VIEWS
$(TOP_BANK_LEF) $(TOP_BANK_LIBS) &:
	$(MAKE) bank-views

# OWN STAGES
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BANK_LEF) $(TOP_BANK_LIBS) flow/ceiba_spm/floorplan.tcl $(TOP_TCL) $(TOP_SDC)
	$(TOP_OPENROAD) flow/ceiba_spm/floorplan.tcl 2>&1 | tee $(TOP_LOGS)/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb flow/ceiba_spm/pdn.tcl $(TOP_TCL)
	$(TOP_OPENROAD) flow/ceiba_spm/pdn.tcl 2>&1 | tee $(TOP_LOGS)/pdn.log

# The bump sources for sign-off follow the die and the M9 straps.
signoff/ceiba_spm.bumps.toml: $(TOP_BUILD)/pdn.odb flow/ceiba_spm/bumps.tcl
	$(TOP_OPENROAD) flow/ceiba_spm/bumps.tcl 2>&1 | tee $(TOP_LOGS)/bumps.log

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb flow/ceiba_spm/scan.tcl $(TOP_TCL) $(TOP_SDC)
	$(TOP_OPENROAD) flow/ceiba_spm/scan.tcl 2>&1 | tee $(TOP_LOGS)/scan.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/scan.odb signoff/ceiba_spm.bumps.toml flow/ceiba_spm/place.tcl $(TOP_TCL) $(TOP_SDC)
	$(TOP_OPENROAD) flow/ceiba_spm/place.tcl 2>&1 | tee $(TOP_LOGS)/place.log

# Sign-off's constraint and tap checks on the placed top.
top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/ceiba_spm.toml --early $<

top-clean:
	rm -rf $(TOP_BUILD)

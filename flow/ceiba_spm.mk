TOP_BUILD   := build/ceiba_spm
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_ORFS    := $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS := $(TOP_ORFS)/results/asap7/ceiba_spm/base
TOP_CONFIG  := $(abspath flow/ceiba_spm/config.mk)

TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/bank/*.sv sim/fakeram*.sv)
TOP_SDC := $(wildcard constraints/ceiba_spm/*.sdc)
TOP_TCL := flow/ceiba_spm/libraries.tcl
TOP_STAGE_TCL := $(TOP_TCL) flow/ceiba_spm/stage.tcl flow/common/session.tcl flow/common/timing.tcl flow/common/cells.tcl

# A trial run names its own build folder and partition views.
BANK_VIEWS ?= build/spm_bank/views
BANK_GDS ?= build/spm_bank/final.gds
TOP_BANK_LEF := $(BANK_VIEWS)/spm_bank.lef
TOP_BANK_LIBS := $(BANK_VIEWS)/spm_bank_slow.lib $(BANK_VIEWS)/spm_bank_fast.lib \
                 $(BANK_VIEWS)/spm_bank_slow.insertion

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

TOP_ENV = TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_VIEWS)
TOP_OPENROAD = set -o pipefail; rm -f $@; mkdir -p $(TOP_LOGS); $(TOP_ENV) openroad -exit -no_init -threads 4

.PHONY: top-synth top-floorplan top-pdn top-bumps top-scan top-place top-cts top-grt top-route \
        top-final top-views top-picture top-early top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-bumps: signoff/ceiba_spm.bumps.toml
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/routed.odb
top-final: $(TOP_BUILD)/final.gds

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
# The default views are built by the partition's own rules (bank-views). A trial that names
# other views must have built them.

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

# CLOCK TREE
# The trees, trunks and balance, then timing repair, each with its own database.
$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/placed.odb $(TOP_BANK_LIBS) flow/ceiba_spm/cts.tcl $(TOP_STAGE_TCL) $(TOP_SDC)
	$(TOP_OPENROAD) flow/ceiba_spm/cts.tcl 2>&1 | tee $(TOP_LOGS)/cts_tree.log

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts_tree.odb flow/ceiba_spm/cts_repair.tcl $(TOP_STAGE_TCL) $(TOP_SDC)
	$(TOP_OPENROAD) flow/ceiba_spm/cts_repair.tcl 2>&1 | tee $(TOP_LOGS)/cts.log

# ROUTING
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb flow/ceiba_spm/global_route.tcl $(TOP_STAGE_TCL) $(TOP_SDC)
	$(TOP_OPENROAD) flow/ceiba_spm/global_route.tcl 2>&1 | tee $(TOP_LOGS)/grt.log

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/grt.odb flow/ceiba_spm/detail_route.tcl $(TOP_STAGE_TCL)
	$(TOP_OPENROAD) flow/ceiba_spm/detail_route.tcl 2>&1 | tee $(TOP_LOGS)/route.log

# FILL, DEF AND GDS
# The platform's merge as the partition runs it, with the partition's abstract among the LEFs
# and its GDS among the input files, so the top's GDS holds the partitions.
$(TOP_BUILD)/layout.env: $(TOP_CONFIG)
	@mkdir -p $(TOP_BUILD)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) -s \
	  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES print-KLAYOUT_TECH_FILE \
	  print-FILL_CELLS print-GDS_ALLOW_EMPTY | sed -e "s/: *\(.*\)/='\1'/" > $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/routed.odb $(TOP_BUILD)/layout.env $(TOP_BANK_LEF) $(BANK_GDS) \
                        flow/ceiba_spm/final.tcl $(TOP_STAGE_TCL)
	set -a; . $(TOP_BUILD)/layout.env; set +a; \
	$(TOP_OPENROAD) flow/ceiba_spm/final.tcl 2>&1 | tee $(TOP_LOGS)/final.log
	set -a; . $(TOP_BUILD)/layout.env; set +a; \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$KLAYOUT_TECH_FILE \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS $(abspath $(TOP_BANK_LEF)) \
	  --reference-dir $(TOP_BUILD) > $(TOP_LOGS)/gds.log 2>&1 && \
	klayout -zz -rd design_name=ceiba_spm -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$$GDS_FILES $(BANK_GDS)" \
	  -rd seal_file= -rd out_file=$(TOP_BUILD)/final.tmp.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	mv $(TOP_BUILD)/final.tmp.gds $@

# HAND-OFF VIEWS
# The abstract LEF, the netlist and the SDC files, and for each corner in a session of its
# own the Liberty model and the SPEF.
top-views: $(TOP_BUILD)/final.gds flow/ceiba_spm/views.tcl
	for corner in slow fast; do \
	  $(TOP_ENV) TOP_CORNERS=$$corner openroad -exit -no_init -threads 4 flow/ceiba_spm/views.tcl \
	    > $(TOP_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done

# PICTURE
top-picture: $(TOP_BUILD)/final.gds
	klayout -zz -rd in_def=$(TOP_BUILD)/final.def -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out_file=runs/ceiba_spm.png \
	  -r flow/spm_bank/picture.py

# Sign-off's constraint and tap checks on the placed top.
top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/ceiba_spm.toml --early $<

top-clean:
	rm -rf $(TOP_BUILD)

TOP_BUILD   := build/ceiba_spm
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_ORFS    := $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS := $(TOP_ORFS)/results/asap7/ceiba_spm/base
TOP_CONFIG  := $(abspath flow/ceiba_spm/config.mk)

TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/bank/*.sv sim/fakeram*.sv))
TOP_SDC := $(sort $(wildcard constraints/ceiba_spm/*.sdc))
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
# The top runs at a fixed thread count, since its results repeat exactly only at one.
TOP_THREADS := 8
TOP_OPENROAD = set -o pipefail; rm -f $@; mkdir -p $(TOP_LOGS); $(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS)

# Each stage's result depends on a stamp with the checksums of the stage's inputs, and on
# nothing else, as in the partition. A stamp is rewritten only when its sums change, and under
# make -n too (+), so that a dry run lists only the stages that would run. Files in the build
# folder and the partition views are named without their folder, so that a copied build folder
# or another copy of the same views rebuilds nothing.
define top_stamp
	+@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	+@sha256sum $(2) | sed -e 's|  $(TOP_BUILD)/|  |' -e 's|  $(BANK_VIEWS)/|  |' > $(1).new
	+@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: top-synth top-floorplan top-pdn top-bumps top-scan top-place top-cts top-grt top-route \
        top-eco top-final top-views top-picture top-early top-clean FORCE

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-bumps: signoff/ceiba_spm.bumps.toml
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.gds

# SYNTHESIS
$(TOP_BUILD)/synth.inputs: FORCE
	$(call top_stamp,$@,$(TOP_RTL) $(TOP_SDC) flow/ceiba_spm/config.mk flow/ceiba_spm/drop_block_parameters.py)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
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
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v $(TOP_BANK_LEF) $(TOP_BANK_LIBS) FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/synth.v $(TOP_BANK_LEF) $(TOP_BANK_LIBS) $(TOP_TCL) $(TOP_SDC) \
	  flow/ceiba_spm/floorplan.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/floorplan.tcl 2>&1 | tee $(TOP_LOGS)/floorplan.log

$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/floorplan.odb FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/floorplan.odb flow/ceiba_spm/pdn.tcl)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/pdn.tcl 2>&1 | tee $(TOP_LOGS)/pdn.log

# The bump sources for sign-off follow the die and the M9 straps.
$(TOP_BUILD)/bumps.inputs: $(TOP_BUILD)/pdn.odb FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/pdn.odb flow/ceiba_spm/bumps.tcl)

signoff/ceiba_spm.bumps.toml: $(TOP_BUILD)/bumps.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/bumps.tcl 2>&1 | tee $(TOP_LOGS)/bumps.log

$(TOP_BUILD)/scan.inputs: $(TOP_BUILD)/pdn.odb FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/pdn.odb flow/common/scan.tcl flow/ceiba_spm/scan.tcl flow/ceiba_spm/anchors.tcl)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/scan.tcl 2>&1 | tee $(TOP_LOGS)/scan.log

# Placement does not read the bump file. It is built first so that a placed top always has its
# bumps for sign-off.
$(TOP_BUILD)/placed.inputs: $(TOP_BUILD)/scan.odb $(TOP_BANK_LIBS) FORCE | signoff/ceiba_spm.bumps.toml
	$(call top_stamp,$@,$(TOP_BUILD)/scan.odb $(TOP_BANK_LIBS) $(TOP_TCL) flow/common/timing.tcl $(TOP_SDC) \
	  flow/ceiba_spm/place.tcl flow/ceiba_spm/anchors.tcl)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/place.tcl 2>&1 | tee $(TOP_LOGS)/place.log

# CLOCK TREE
# The trees, trunks and balance, then timing repair, each with its own database.
$(TOP_BUILD)/cts_tree.inputs: $(TOP_BUILD)/placed.odb $(TOP_BANK_LIBS) FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/placed.odb $(TOP_BANK_LIBS) $(TOP_STAGE_TCL) $(TOP_SDC) flow/ceiba_spm/cts.tcl)

$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/cts_tree.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/cts.tcl 2>&1 | tee $(TOP_LOGS)/cts_tree.log

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/cts_tree.odb $(TOP_BANK_LIBS) FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/cts_tree.odb $(TOP_BANK_LIBS) $(TOP_STAGE_TCL) $(TOP_SDC) \
	  flow/ceiba_spm/cts_repair.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/cts_repair.tcl 2>&1 | tee $(TOP_LOGS)/cts.log

# ROUTING
$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/cts.odb $(TOP_BANK_LIBS) FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/cts.odb $(TOP_BANK_LIBS) $(TOP_STAGE_TCL) $(TOP_SDC) \
	  flow/ceiba_spm/global_route.tcl)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/global_route.tcl 2>&1 | tee $(TOP_LOGS)/grt.log

$(TOP_BUILD)/routed.inputs: $(TOP_BUILD)/grt.odb FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/grt.odb $(TOP_STAGE_TCL) flow/ceiba_spm/detail_route.tcl)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/routed.inputs
	$(TOP_OPENROAD) flow/ceiba_spm/detail_route.tcl 2>&1 | tee $(TOP_LOGS)/route.log

# ECO
# Repair on the routed database with extracted parasitics, and a detailed route of what it
# changed. A clean database is copied through. Extraction, repair and the timing of the result
# are sessions of their own, and the figures before and after are in reports/eco.rpt.
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/routed.odb $(TOP_BANK_LIBS) FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/routed.odb $(TOP_BANK_LIBS) $(TOP_STAGE_TCL) $(TOP_SDC) \
	  flow/common/eco.tcl flow/ceiba_spm/eco.tcl)

# step, log name
# The ECO's router recovery reads the pins of DRT-1231 back from the stage's own standard
# output, which must therefore be the log file itself and not a pipe into tee.
top_eco = $(TOP_ENV) ECO_STEP=$(1) openroad -exit -no_init -threads $(TOP_THREADS) flow/ceiba_spm/eco.tcl \
	  > $(TOP_LOGS)/$(2).log 2>&1 || { tail -20 $(TOP_LOGS)/$(2).log; exit 1; }

# The detailed route is run in up to three sessions of its own (eco.tcl, ROUTE IN SESSIONS OF ITS
# OWN), each with its own log, and the stage fails only if none of them ends.
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	rm -f $@ $(TOP_BUILD)/eco.tmp.odb; mkdir -p $(TOP_LOGS)
	$(call top_eco,extract,eco_extract)
	$(call top_eco,repair,eco)
	cmp -s $(TOP_BUILD)/routed.odb $(TOP_BUILD)/eco.tmp.odb || { \
	  for attempt in 1 2 3; do \
	    $(TOP_ENV) ECO_STEP=route ECO_ATTEMPT=$$attempt openroad -exit -no_init -threads $(TOP_THREADS) flow/ceiba_spm/eco.tcl \
	      > $(TOP_LOGS)/eco_route$$attempt.log 2>&1 && break; \
	    tail -3 $(TOP_LOGS)/eco_route$$attempt.log; \
	    [ $$attempt -lt 3 ] || exit 1; \
	  done; \
	  $(call top_eco,after,eco_after); }
	mv $(TOP_BUILD)/eco.tmp.odb $@

# FILL, DEF AND GDS
# The platform's merge as the partition runs it, with the partition's abstract among the LEFs
# and its GDS among the input files, so the top's GDS holds the partitions.
$(TOP_BUILD)/layout.env: $(TOP_CONFIG)
	@mkdir -p $(TOP_BUILD)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) -s \
	  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES print-KLAYOUT_TECH_FILE \
	  print-FILL_CELLS print-GDS_ALLOW_EMPTY | sed -e "s/: *\(.*\)/='\1'/" > $@

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/layout.env $(TOP_BANK_LEF) $(BANK_GDS) FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/layout.env $(TOP_BANK_LEF) $(BANK_GDS) \
	  $(TOP_STAGE_TCL) flow/ceiba_spm/final.tcl)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.inputs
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
TOP_VIEW_FILES := $(addprefix $(TOP_BUILD)/views/,ceiba_spm.lef ceiba_spm.v \
                  $(foreach mode,func shift capture,ceiba_spm_$(mode).sdc) \
                  $(foreach corner,slow fast typical,ceiba_spm_$(corner).lib ceiba_spm_$(corner).spef))

top-views: $(TOP_VIEW_FILES)

$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/final.gds FORCE
	$(call top_stamp,$@,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BANK_LIBS) \
	  $(TOP_STAGE_TCL) $(TOP_SDC) flow/ceiba_spm/views.tcl)

$(TOP_VIEW_FILES) &: $(TOP_BUILD)/views.inputs
	for corner in slow fast typical; do \
	  $(TOP_ENV) TOP_CORNERS=$$corner openroad -exit -no_init -threads $(TOP_THREADS) flow/ceiba_spm/views.tcl \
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

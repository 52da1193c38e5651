# SETTINGS
FLOW_HOME    ?= /opt/orfs/flow
BANK_BUILD   := build/spm_bank
BANK_CONFIG  := flow/spm_bank/config.mk
BANK_RTL     := rtl/common/spm_pkg.sv $(filter-out %/spm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC     := constraints/spm_bank/flow.sdc constraints/spm_bank/interface.sdc
BANK_SESSION := flow/common/session.tcl

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the list is given on
# make's command line.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
BANK_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(abspath $(BANK_BUILD))/orfs \
               NUM_CORES=4 DONT_USE_CELLS="$(BANK_DONT_USE)"
BANK_RESULTS = $(BANK_BUILD)/orfs/results/asap7/spm_bank/base

BANK_SETTINGS := TAP_CELL_NAME CORE_UTILIZATION CORE_ASPECT_RATIO \
                 MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
BANK_ENV = env $$(cat $(BANK_BUILD)/settings.env) \
           PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
           LIBRARY_LIST=$(BANK_BUILD)/libraries.txt \
           FLOW_SDC="$(BANK_SDC)" \
           REPORT_DIR=$(BANK_BUILD)/reports \
           DONT_USE_CELLS="$(BANK_DONT_USE)"
BANK_OPENROAD = openroad -no_init -threads 4 -exit

# Each stage's database depends on a stamp that holds the checksums of the stage's inputs, and
# on nothing else. The stamp is rewritten only when they differ from the last run, so a stage
# reruns on a change of content and not of time, even when an earlier stage was run again.
# The stamps are written under make -n too (+), so that a dry run lists only what would run.
define bank_stamp
	+@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	+@sha256sum $(2) > $(1).new
	+@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Run one own stage: script, input database, output database, log name, more variables.
define bank_stage
	$(BANK_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(5) \
	  $(BANK_OPENROAD) $(1) > $(BANK_BUILD)/logs/$(4).log 2>&1 \
	  || { tail -20 $(BANK_BUILD)/logs/$(4).log; exit 1; }
endef

# Time a database in sign-off's functional and shift modes, each corner in a session of its
# own: database, report name, parasitics (placement, global_route or extracted).
define bank_reports
	$(foreach mode,func shift,$(foreach corner,slow fast,
	$(call bank_stage,flow/spm_bank/report_timing.tcl,$(1),,$(2)_$(mode)_$(corner),\
	  REPORT_SDC="constraints/spm_bank/$(mode).sdc constraints/spm_bank/interface.sdc" \
	  REPORT_NAME=$(2)_$(mode)_$(corner) REPORT_CORNER=$(corner) REPORT_PARASITICS=$(3))))
endef

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-cts bank-grt bank-route \
        bank-eco bank-final bank-abstract bank-views bank-picture bank-check bank-early bank-clean FORCE

bank-synth: $(BANK_BUILD)/synth.odb
bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-pdn: $(BANK_BUILD)/pdn.odb
bank-scan: $(BANK_BUILD)/scan.odb
bank-place: $(BANK_BUILD)/placed.odb
bank-cts: $(BANK_BUILD)/cts.odb
bank-grt: $(BANK_BUILD)/grt.odb
bank-route: $(BANK_BUILD)/routed.odb
bank-eco: $(BANK_BUILD)/eco.odb
bank-final: $(BANK_BUILD)/final.gds

# SYNTHESIS
$(BANK_BUILD)/synth.inputs: FORCE
	$(call bank_stamp,$@,$(BANK_RTL) $(BANK_CONFIG) constraints/spm_bank/flow.sdc)

$(BANK_BUILD)/synth.odb: $(BANK_BUILD)/synth.inputs
	rm -rf $(BANK_BUILD)/orfs
	$(BANK_ORFS) synth > $(BANK_BUILD)/logs/synth.log 2>&1 || { tail -20 $(BANK_BUILD)/logs/synth.log; exit 1; }
	$(BANK_ORFS) -s print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TYPICAL_LIB_FILES \
	  | sed -e 's/^SLOW_LIB_FILES:/slow/' -e 's/^FAST_LIB_FILES:/fast/' -e 's/^TYPICAL_LIB_FILES:/typical/' \
	  > $(BANK_BUILD)/libraries.txt
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_BUILD)/synth.v
	cp $(BANK_BUILD)/orfs/reports/asap7/spm_bank/base/synth_stat.txt $(BANK_BUILD)/reports/synth_stat.txt
	cp $(BANK_RESULTS)/1_synth.odb $@

# STAGE SETTINGS
# The own stages take the platform's and config.mk's values as ORFS resolves them.
$(BANK_BUILD)/settings.env: $(BANK_CONFIG)
	@mkdir -p $(BANK_BUILD)
	$(BANK_ORFS) -s $(addprefix print-,$(BANK_SETTINGS)) | sed -e 's/: */=/' > $@

# FLOORPLAN
$(BANK_BUILD)/floorplan.inputs: $(BANK_BUILD)/synth.odb $(BANK_BUILD)/settings.env FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/synth.odb $(BANK_BUILD)/settings.env $(BANK_SDC) $(BANK_SESSION) flow/spm_bank/floorplan.tcl)

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/floorplan.inputs
	$(call bank_stage,flow/spm_bank/floorplan.tcl,$(BANK_BUILD)/synth.odb,$@,floorplan)

# POWER GRID
$(BANK_BUILD)/pdn.inputs: $(BANK_BUILD)/floorplan.odb FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/floorplan.odb $(BANK_SDC) $(BANK_SESSION) flow/spm_bank/pdn.tcl)

$(BANK_BUILD)/pdn.odb: $(BANK_BUILD)/pdn.inputs
	$(call bank_stage,flow/spm_bank/pdn.tcl,$(BANK_BUILD)/floorplan.odb,$@,pdn)

# SCAN
$(BANK_BUILD)/scan.inputs: $(BANK_BUILD)/pdn.odb FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/pdn.odb $(BANK_SDC) $(BANK_SESSION) flow/common/scan.tcl \
	  flow/spm_bank/scan_insert.tcl)

$(BANK_BUILD)/scan.odb: $(BANK_BUILD)/scan.inputs
	$(call bank_stage,flow/spm_bank/scan_insert.tcl,$(BANK_BUILD)/pdn.odb,$@,scan,SCAN_CHAINS=$(BANK_BUILD)/scan_chains.txt)

# PLACEMENT
$(BANK_BUILD)/placed.inputs: $(BANK_BUILD)/scan.odb FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/scan.odb $(BANK_BUILD)/settings.env $(BANK_SDC) $(BANK_SESSION) \
	  flow/common/timing.tcl flow/spm_bank/place.tcl)

$(BANK_BUILD)/placed.odb: $(BANK_BUILD)/placed.inputs
	$(call bank_stage,flow/spm_bank/place.tcl,$(BANK_BUILD)/scan.odb,$@,place)
	$(call bank_stage,flow/spm_bank/report_timing.tcl,$@,,place_func_slow,\
	  REPORT_SDC="constraints/spm_bank/func.sdc constraints/spm_bank/interface.sdc" REPORT_NAME=place_func_slow)

# CLOCK TREE
# The tree and the timing repair after it are two stages, each with its own database.
$(BANK_BUILD)/cts_tree.inputs: $(BANK_BUILD)/placed.odb FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/placed.odb $(BANK_SDC) $(BANK_SESSION) flow/common/timing.tcl \
	  flow/spm_bank/cts.tcl)

$(BANK_BUILD)/cts_tree.odb: $(BANK_BUILD)/cts_tree.inputs
	$(call bank_stage,flow/spm_bank/cts.tcl,$(BANK_BUILD)/placed.odb,$@,cts_tree)

$(BANK_BUILD)/cts.inputs: $(BANK_BUILD)/cts_tree.odb FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/cts_tree.odb $(BANK_SDC) $(BANK_SESSION) flow/common/timing.tcl \
	  flow/common/cells.tcl flow/spm_bank/cts_repair.tcl)

$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/cts.inputs
	$(call bank_stage,flow/spm_bank/cts_repair.tcl,$(BANK_BUILD)/cts_tree.odb,$@,cts)
	$(call bank_reports,$@,cts,placement)

# GLOBAL ROUTE
$(BANK_BUILD)/grt.inputs: $(BANK_BUILD)/cts.odb FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/cts.odb $(BANK_SDC) $(BANK_SESSION) flow/common/timing.tcl flow/common/cells.tcl \
	  flow/spm_bank/global_route.tcl)

$(BANK_BUILD)/grt.odb: $(BANK_BUILD)/grt.inputs
	$(call bank_stage,flow/spm_bank/global_route.tcl,$(BANK_BUILD)/cts.odb,$@,grt)
	$(call bank_reports,$@,grt,global_route)

# DETAILED ROUTE
$(BANK_BUILD)/routed.inputs: $(BANK_BUILD)/grt.odb FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/grt.odb $(BANK_SESSION) flow/spm_bank/detail_route.tcl)

$(BANK_BUILD)/routed.odb: $(BANK_BUILD)/routed.inputs
	$(call bank_stage,flow/spm_bank/detail_route.tcl,$(BANK_BUILD)/grt.odb,$@,route)

# ECO
# Repair on the routed database with extracted parasitics, and a detailed route of what it
# changed. A clean database is copied through. Extraction, repair and the timing of the result
# are sessions of their own, and the figures before and after are in eco.rpt.
$(BANK_BUILD)/eco.inputs: $(BANK_BUILD)/routed.odb $(BANK_BUILD)/layout.env FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/routed.odb $(BANK_BUILD)/layout.env $(BANK_SDC) $(BANK_SESSION) \
	  flow/common/cells.tcl flow/common/eco.tcl flow/spm_bank/eco.tcl)

# step, log name
bank_eco = set -a; . $(BANK_BUILD)/layout.env; set +a; \
	$(call bank_stage,flow/spm_bank/eco.tcl,$(BANK_BUILD)/routed.odb,$(BANK_BUILD)/eco.tmp.odb,$(2),ECO_STEP=$(1))

$(BANK_BUILD)/eco.odb: $(BANK_BUILD)/eco.inputs
	$(call bank_eco,extract,eco_extract)
	$(call bank_eco,repair,eco)
	cmp -s $(BANK_BUILD)/routed.odb $(BANK_BUILD)/eco.tmp.odb || { $(call bank_eco,after,eco_after); }
	mv $(BANK_BUILD)/eco.tmp.odb $@

# FILL, DEF AND GDS
# The GDS is the platform's merge as ORFS runs it: the DEF is read through a KLayout technology
# file with the platform's layer map and LEFs, the cells stay instances, and the kit's cell GDS
# is read where it lies. The SRAMs have no GDS and stay empty cells (GDS_ALLOW_EMPTY).
$(BANK_BUILD)/layout.env: $(BANK_CONFIG)
	@mkdir -p $(BANK_BUILD)
	$(BANK_ORFS) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES print-KLAYOUT_TECH_FILE \
	  print-FILL_CELLS print-GDS_ALLOW_EMPTY print-RCX_RULES | sed -e "s/: *\(.*\)/='\1'/" > $@

$(BANK_BUILD)/final.inputs: $(BANK_BUILD)/eco.odb $(BANK_BUILD)/layout.env FORCE
	$(call bank_stamp,$@,$(BANK_BUILD)/eco.odb $(BANK_BUILD)/layout.env $(BANK_SESSION) \
	  flow/spm_bank/final.tcl)

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.inputs
	set -a; . $(BANK_BUILD)/layout.env; set +a; \
	$(call bank_stage,flow/spm_bank/final.tcl,$(BANK_BUILD)/eco.odb,$(BANK_BUILD)/final.odb,final)
	set -a; . $(BANK_BUILD)/layout.env; set +a; \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$KLAYOUT_TECH_FILE \
	  --output $(BANK_BUILD)/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --reference-dir $(BANK_BUILD) > $(BANK_BUILD)/logs/gds.log 2>&1 && \
	klayout -zz -rd design_name=spm_bank -rd in_def=$(BANK_BUILD)/final.def -rd in_files="$$GDS_FILES" \
	  -rd seal_file= -rd out_file=$(BANK_BUILD)/final.tmp.gds -rd tech_file=$(BANK_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(BANK_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BANK_BUILD)/logs/gds.log; exit 1; }
	mv $(BANK_BUILD)/final.tmp.gds $@

# VIEWS FOR THE TOP
# The abstract from the power grid has the M6 supply pins and lets the top start before the
# partition is placed. bank-views writes the LEF, the netlist and, for each corner in a session
# of its own (slow, fast and typical), the Liberty model and the SPEF, all from the routed and
# filled database.
bank-abstract: $(BANK_BUILD)/pdn.odb
	$(call bank_stage,flow/spm_bank/views.tcl,$<,$(BANK_BUILD)/views,views_abstract,VIEW_CORNER=none)

BANK_VIEW_FILES := $(addprefix $(BANK_BUILD)/views/,spm_bank.lef \
                   $(foreach corner,slow fast typical,spm_bank_$(corner).lib spm_bank_$(corner).spef \
                     spm_bank_$(corner).insertion))

bank-views: $(BANK_VIEW_FILES)

# The views are written again only when the GDS stage ran again, so that the top, which takes
# them by date, is not rebuilt for nothing.
$(BANK_VIEW_FILES) &: $(BANK_BUILD)/final.gds flow/spm_bank/views.tcl constraints/spm_bank/views.sdc
	set -a; . $(BANK_BUILD)/layout.env; set +a; \
	$(call bank_stage,flow/spm_bank/views.tcl,$(BANK_BUILD)/final.odb,$(BANK_BUILD)/views,views_slow,VIEW_CORNER=slow)
	set -a; . $(BANK_BUILD)/layout.env; set +a; \
	$(call bank_stage,flow/spm_bank/views.tcl,$(BANK_BUILD)/final.odb,$(BANK_BUILD)/views,views_fast,VIEW_CORNER=fast)
	set -a; . $(BANK_BUILD)/layout.env; set +a; \
	$(call bank_stage,flow/spm_bank/views.tcl,$(BANK_BUILD)/final.odb,$(BANK_BUILD)/views,views_typical,VIEW_CORNER=typical)

# PICTURE
bank-picture: $(BANK_BUILD)/final.gds
	klayout -zz -rd in_def=$(BANK_BUILD)/final.def -rd tech_file=$(BANK_BUILD)/klayout.lyt \
	  -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out_file=runs/spm_bank.png \
	  -r flow/spm_bank/picture.py

# CHECKS
bank-check: $(BANK_BUILD)/placed.odb
	openroad -python -no_init -exit scripts/check_floorplan.py \
	  --db $(BANK_BUILD)/placed.odb --floorplan $(BANK_BUILD)/floorplan.odb \
	  --config $(BANK_CONFIG) --chains $(BANK_BUILD)/scan_chains.txt

bank-early: $(BANK_BUILD)/placed.odb
	signoff run signoff/spm_bank.toml --early $(BANK_BUILD)/placed.odb

bank-clean:
	rm -rf $(BANK_BUILD)

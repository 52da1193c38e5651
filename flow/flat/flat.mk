# FLAT TIMING
# The top is timed with every partition copy linked inside it, in each mode at SS and at FF,
# one sta session each. flat-timing-bank times the partition alone in the same way, to compare
# with its own sign-off. Any input can be named on the command line, for example the netlist
# and SPEF of a trial database.
FLAT_WORK         ?= build/flat-timing
FLAT_MODES        := func shift capture
FLAT_CORNERS      := slow fast
FLAT_TOP_NETLIST  ?= build/ceiba_spm/final.v
FLAT_TOP_VIEWS    ?= build/ceiba_spm/views
FLAT_BANK_NETLIST ?= build/spm_bank/final.v
FLAT_BANK_VIEWS   ?= build/spm_bank/views
FLAT_UNANNOTATED  ?= 20
FLAT_THREADS      ?= 4

# PARTITION PIN PATHS
# In the functional mode the flat sessions of the top also list the worst setup endpoints at SS
# and the worst hold endpoints at FF whose path crosses a partition pin, and one more session
# per corner times them with each copy read as its timing model, as the top's sign-off does.
# The report gives both slacks and the largest difference, and fails only when the comparison
# cannot run. Twenty endpoints reach both directions across the spine and several copies on the
# routed top, and the views session times them in well under a minute.
FLAT_VIEWS_MODE      := func
FLAT_VIEWS_CHECK_slow := setup
FLAT_VIEWS_CHECK_fast := hold
FLAT_VIEWS_PATHS     ?= 20
FLAT_VIEWS_SKIP      := scan_in*
FLAT_BANK_MODELS     ?= $(FLAT_BANK_VIEWS)

# Every session runs, and the summary fails on a session without a result. A session fails on
# a missing input, so FLAT_BANK_VIEWS=build/none must fail all six.
define flat_sessions
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/$(1)_*
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	echo "sta: $(1) $(mode) $(corner)"; \
	FLAT_LEVEL=$(1) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_OUTPUT=$(FLAT_WORK)/$(1)_$(mode)_$(corner) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_VIEWS)/ceiba_spm_$(corner).spef \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_VIEWS)/spm_bank_$(corner).spef \
	  FLAT_CROSSING_CHECK=$(if $(filter ceiba_spm,$(1)),$(if $(filter $(FLAT_VIEWS_MODE),$(mode)),$(FLAT_VIEWS_CHECK_$(corner)))) \
	  FLAT_CROSSING_COUNT=$(FLAT_VIEWS_PATHS) FLAT_CROSSING_SKIP="$(FLAT_VIEWS_SKIP)" \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat/flat_timing.tcl \
	  > $(FLAT_WORK)/$(1)_$(mode)_$(corner).log 2>&1 || true; ))
	$(if $(filter ceiba_spm,$(1)),$(views_sessions))
	python3 flow/flat/summary.py --work $(FLAT_WORK) --level $(1) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --unannotated $(FLAT_UNANNOTATED) --inputs $(2) \
	  $(if $(filter ceiba_spm,$(1)),--views-mode $(FLAT_VIEWS_MODE) --views-paths $(FLAT_VIEWS_PATHS))
endef

define views_sessions
	@$(foreach corner,$(FLAT_CORNERS),\
	echo "sta: views $(FLAT_VIEWS_MODE) $(corner)"; \
	FLAT_MODE=$(FLAT_VIEWS_MODE) FLAT_CORNER=$(corner) FLAT_OUTPUT=$(FLAT_WORK)/ceiba_spm_views_$(FLAT_VIEWS_MODE)_$(corner) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_VIEWS)/ceiba_spm_$(corner).spef \
	  FLAT_BANK_LIB=$(FLAT_BANK_MODELS)/spm_bank_$(corner).lib \
	  FLAT_CROSSING=$(FLAT_WORK)/ceiba_spm_$(FLAT_VIEWS_MODE)_$(corner).crossing.txt \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat/views_timing.tcl \
	  > $(FLAT_WORK)/ceiba_spm_views_$(FLAT_VIEWS_MODE)_$(corner).log 2>&1 || true; )
endef

.PHONY: flat-timing flat-timing-bank

flat-timing:
	$(call flat_sessions,ceiba_spm,$(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_VIEWS)/ceiba_spm_$(corner).spef $(FLAT_BANK_VIEWS)/spm_bank_$(corner).spef \
	    $(FLAT_BANK_MODELS)/spm_bank_$(corner).lib))

flat-timing-bank:
	$(call flat_sessions,spm_bank,$(FLAT_BANK_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_BANK_VIEWS)/spm_bank_$(corner).spef))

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
	  sta -no_init -no_splash -threads 4 -exit flow/flat/flat_timing.tcl \
	  > $(FLAT_WORK)/$(1)_$(mode)_$(corner).log 2>&1 || true; ))
	python3 flow/flat/summary.py --work $(FLAT_WORK) --level $(1) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --unannotated $(FLAT_UNANNOTATED) --inputs $(2)
endef

.PHONY: flat-timing flat-timing-bank

flat-timing:
	$(call flat_sessions,ceiba_spm,$(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_VIEWS)/ceiba_spm_$(corner).spef $(FLAT_BANK_VIEWS)/spm_bank_$(corner).spef))

flat-timing-bank:
	$(call flat_sessions,spm_bank,$(FLAT_BANK_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_BANK_VIEWS)/spm_bank_$(corner).spef))

export PLATFORM    = asap7
export DESIGN_NAME = spm_bank

# SOURCES
export PROJECT_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VERILOG_FILES  = $(PROJECT_ROOT)/rtl/common/spm_pkg.sv \
                        $(filter-out %/spm_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/spm_bank/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# LIBRARIES AND CORNERS
# The first flavour gives the flops, ties and clock buffers. SLVT is left out: with it ABC mapped
# 36% of the cells to SLVT, over the 25% limit, and its leakage counts against idle power.
export ASAP7_USE_VT = RVT LVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is used only for the hand-off view that sign-off's power check reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC's own pass in 'synth' give slow ripple logic at this clock.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR    = /

# FLOORPLAN
# Read by the own floorplan stage. Height over width, as in ORFS.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.6667

# ROUTING
# The partition keeps M7 and above free for the top.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

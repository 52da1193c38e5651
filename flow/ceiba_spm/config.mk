export DESIGN_NAME     = ceiba_spm
export DESIGN_NICKNAME = ceiba_spm
export PLATFORM        = asap7

CEIBA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(CEIBA_ROOT)/rtl/common/spm_pkg.sv \
                       $(filter-out %/spm_pkg.sv,$(sort $(wildcard $(CEIBA_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(CEIBA_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(CEIBA_ROOT)/rtl/bank/*.sv)) \
                       $(sort $(wildcard $(CEIBA_ROOT)/sim/fakeram*.sv))

# The partition is hardened on its own and enters the top as a macro. The
# slang front end still checks the body of a black box, so the partition's
# RTL and the SRAM models are read all the same.
export SYNTH_BLACKBOXES = spm_bank

export SDC_FILE = $(CEIBA_ROOT)/constraints/ceiba_spm/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SYNTHESIS
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT
export ADDER_MAP_FILE   =
export SYNTH_HIERARCHICAL = 0

# The flit FIFOs are 16 x 256 registers, above the stock limit for inferred memories.
export SYNTH_MEMORY_MAX_BITS = 8192

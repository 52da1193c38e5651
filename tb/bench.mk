# SLICE TESTBENCH

BENCH_DIR    := build/bench
BENCH_DESIGN := designs/ceiba_spm.json
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_JSON   = python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print($(1))'
BENCH_RTL    = $(shell $(call BENCH_JSON," ".join(d["files"])))
BENCH_TB     = $(shell $(call BENCH_JSON," ".join(d["bench"]["files"])))
BENCH_INC    = $(shell $(call BENCH_JSON," ".join(d["bench"]["inc"])))

.PHONY: bench bench-build xcheck crossing-check

# The bench takes its design and bench files from the design description,
# so that it builds exactly what sign-off builds.
$(BENCH_DIR)/obj/Vceiba_spm_tb: $(BENCH_DESIGN) $(BENCH_RTL) $(BENCH_TB) $(wildcard tb/*.svh)
	@test -f $(BENCH_CELLS) || { echo "bench: kit cell models not found under FLOW_HOME"; exit 1; }
	mkdir -p $(BENCH_DIR)/logs
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ceiba_spm_tb -Mdir $(BENCH_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB)

# The bench is judged by sign-off alone. bench-build only compiles it for a
# debugging session, for example `build/bench/obj/Vceiba_spm_tb +test=fence
# +trace +period_ns=1`.
bench:
	signoff run signoff/ceiba_spm.toml --only design,bench --out $(BENCH_DIR)/signoff

bench-build: $(BENCH_DIR)/obj/Vceiba_spm_tb

# FOUR-STATE POWER-UP CHECK
# Icarus starts every flop and latch at X, clock-gate latches included. The
# run fails on any unknown control output and on a missing verdict line.
# With XCHECK_ARGS=+reset_ns=0.3 the resets end before the first clock edge,
# and the run fails with every control output unknown.
XCHECK_DIR := $(BENCH_DIR)/xcheck
XCHECK_TB  := tests/xcheck/ceiba_spm_xcheck_tb.sv

xcheck:
	@test -f $(BENCH_DESIGN) || { echo "xcheck: $(BENCH_DESIGN) is missing"; exit 1; }
	@test -f $(BENCH_CELLS) || { echo "xcheck: kit cell models not found under FLOW_HOME"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s ceiba_spm_xcheck_tb \
	  $(BENCH_RTL) $(BENCH_CELLS) $(XCHECK_TB) > $(XCHECK_DIR)/compile.log 2>&1 \
	  || { cat $(XCHECK_DIR)/compile.log; exit 1; }
	timeout 300 vvp -n $(XCHECK_DIR)/xcheck.vvp $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep XCHECK $(XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log && ! grep -q "XCHECK FAIL" $(XCHECK_DIR)/xcheck.log

# REGISTER CROSSING CHECK
# The bench again, with a check bound to the register bridge that its
# response holds while the AHB side can still sample it. Sign-off's bench may
# not reach inside the design, so this build stays outside it.
CROSSING_DIR := $(BENCH_DIR)/crossing
CROSSING_TB  := tb/spm_tb_crossing_check.sv

$(CROSSING_DIR)/obj/Vceiba_spm_tb: $(BENCH_DESIGN) $(BENCH_RTL) $(BENCH_TB) $(CROSSING_TB) $(wildcard tb/*.svh)
	@test -f $(BENCH_CELLS) || { echo "crossing-check: kit cell models not found under FLOW_HOME"; exit 1; }
	mkdir -p $(CROSSING_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ceiba_spm_tb -Mdir $(CROSSING_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) $(CROSSING_TB)

crossing-check: $(CROSSING_DIR)/obj/Vceiba_spm_tb
	$< +test=reset_core,core_reset_response +period_ns=1.0 > $(CROSSING_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|SUMMARY|BENCH)" $(CROSSING_DIR)/run.log | head -20; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(CROSSING_DIR)/run.log && ! grep -q "^BENCH FAIL" $(CROSSING_DIR)/run.log

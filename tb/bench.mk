# SLICE TESTBENCH

BENCH_DIR    := build/bench
BENCH_DESIGN := designs/ceiba_spm.json
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_JSON   = python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print($(1))'
BENCH_RTL    = $(shell $(call BENCH_JSON," ".join(d["files"])))
BENCH_TB     = $(shell $(call BENCH_JSON," ".join(d["bench"]["files"])))

.PHONY: bench xcheck

# The bench takes its design and bench files from the design description,
# so that it builds exactly what sign-off builds.
$(BENCH_DIR)/obj/Vceiba_spm_tb: $(BENCH_DESIGN) $(BENCH_RTL) $(BENCH_TB)
	@test -f $(BENCH_CELLS) || { echo "bench: kit cell models not found under FLOW_HOME"; exit 1; }
	mkdir -p $(BENCH_DIR)/logs
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ceiba_spm_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB)

# Every run from the project's root, with the core period last as sign-off
# adds it. A run passes only when its last line before the simulator's own
# closing report is BENCH PASS.
bench: $(BENCH_DIR)/obj/Vceiba_spm_tb
	@$(call BENCH_JSON,"\n".join(d["bench"]["plusargs"])) > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_DIR)/obj/Vceiba_spm_tb $$run +period_ns=1 > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed -e '/^- .*Verilog \$$finish/,$$d' -e '/^- S i m u l a t i o n/,$$d' $(BENCH_DIR)/logs/$$name.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$$name.log; then \
	    printf "PASS  %-28s %6.1f s\n" "$$name" "$$took"; \
	  else \
	    printf "FAIL  %-28s %6.1f s  %s\n" "$$name" "$$took" "$$(grep -m1 '^FAIL' $(BENCH_DIR)/logs/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi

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

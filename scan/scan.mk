# SCAN CHECKS
# The chain descriptions under scan/ are generated here and committed. Both checks read the
# final databases, which carry the chains as the scan stage stitched them plus the buffers that
# placement, the tree stages and the ECO's hold repair added on scan nets. Until this change
# they read the placed databases, and the committed top description had fallen ten flops
# behind the final top of 712d63e (14,178 top flops against 14,188).

SCAN_WORK     := build/scan-check
SCAN_BANK_DB  ?= build/spm_bank/final.odb
SCAN_TOP_DB   ?= build/ceiba_spm/final.odb
SCAN_DESCRIBE := openroad -python -no_init -exit scripts/scan/describe_chains.py
SCAN_SHIFT    := python3 scripts/scan/shift_sim.py

.PHONY: scan-describe scan-shift

# DESCRIPTIONS
# The damaged copies must fail: a partition with one scan input left open, and a top whose entry
# latch of chain 8 (u_bank1, scan_clk1) is clocked from u_bank2 (scan_clk2).
scan-describe: $(SCAN_BANK_DB) $(SCAN_TOP_DB)
	mkdir -p $(SCAN_WORK)
	$(SCAN_DESCRIBE) --db $(SCAN_BANK_DB) --output scan/spm_bank.chains
	$(SCAN_DESCRIBE) --db $(SCAN_TOP_DB) --partition scan/spm_bank.chains --output scan/ceiba_spm.chains
	openroad -python -no_init -exit tests/cases/scan/open_scan_input.py \
	  $(SCAN_BANK_DB) $(SCAN_WORK)/open_scan_input.odb scan/spm_bank.chains 3 200
	if $(SCAN_DESCRIBE) --db $(SCAN_WORK)/open_scan_input.odb \
	  --output $(SCAN_WORK)/open_scan_input.chains; then \
	  echo "describe_chains.py passed a broken chain"; exit 1; fi
	openroad -python -no_init -exit tests/cases/scan/wrong_entry_clock.py \
	  $(SCAN_TOP_DB) $(SCAN_WORK)/wrong_entry_clock.odb scan_entry_1_1 u_bank2
	if $(SCAN_DESCRIBE) --db $(SCAN_WORK)/wrong_entry_clock.odb --partition scan/spm_bank.chains \
	  --output $(SCAN_WORK)/wrong_entry_clock.chains 2> $(SCAN_WORK)/wrong_entry_clock.log; then \
	  echo "describe_chains.py passed an entry latch on the wrong phase"; exit 1; fi
	grep "chain 8 enters u_bank1 without a lockup latch" $(SCAN_WORK)/wrong_entry_clock.log

# SHIFT SIMULATION
# The partition alone, then the top with all eight partition netlists inside it. The damaged
# cases must fail: a partition copy with two scan inputs swapped, and the top build run again
# with chain 8 (u_bank1, scan_clk1) driven on scan_clk2. The top takes about half an hour to
# build in Verilator.
scan-shift: scan-describe
	$(SCAN_SHIFT) --level spm_bank --db $(SCAN_BANK_DB) --description scan/spm_bank.chains \
	  --work $(SCAN_WORK)/spm_bank
	$(SCAN_SHIFT) --level spm_bank --db $(SCAN_BANK_DB) --description scan/spm_bank.chains \
	  --work $(SCAN_WORK)/spm_bank_swap --swap 0:100 1:300
	$(SCAN_SHIFT) --level ceiba_spm --db $(SCAN_TOP_DB) --bank-db $(SCAN_BANK_DB) \
	  --description scan/ceiba_spm.chains --work $(SCAN_WORK)/ceiba_spm
	$(SCAN_SHIFT) --level ceiba_spm --description scan/ceiba_spm.chains \
	  --work $(SCAN_WORK)/ceiba_spm --wrong-phase 8

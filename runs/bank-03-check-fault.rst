bank-03: the floorplan check on a damaged bank
==============================================

``scripts/check_floorplan.py`` holds the placed bank and ``flow/spm_bank/config.mk`` to the
floorplan and scan targets. On the placed database of bank-02 it gave 23 passed and 0 failed.
To see it fail, ``tests/cases/damage_bank_floorplan.tcl`` wrote a copy of that database with
three faults: SRAM data1 turned to MX, the ``clk`` pin moved to the north edge, and the SI pin
of one scan flop disconnected.

::

    openroad -no_init -exit tests/cases/damage_bank_floorplan.tcl
    openroad -python -no_init -exit scripts/check_floorplan.py --db build/spm_bank/check_fault/damaged.odb \
      --floorplan build/spm_bank/floorplan.odb --config flow/spm_bank/config.mk --chains build/spm_bank/scan_chains.txt

It exited with status 1 and printed these failures::

    FAIL macro orientation: west to east: MY, MX, R0, MY, R0 (FN, N, N, FN, N wanted)
    FAIL macros on the north edge: away from it: u_sram_data1/u_macro
    FAIL keep-outs: 3592 cells inside, first _4376_ near u_sram_data1/u_macro
    FAIL pin side: 1 elsewhere, first clk
    FAIL chains stitched: no path to scan_out from scan_in[2]
    FAIL chain balance: lengths 773 773 700 773 773 773 773 774
    FAIL every flop on a chain: 6112 stitched of 6185
    FAIL chain description: build/spm_bank/scan_chains.txt differs from the stitched order
    check_floorplan: 15 passed, 8 failed

Turning the SRAM about its x axis also moved its outline down by its own height, which is why
the north edge and keep-out items failed with it. A missing database gives ``FAIL run:
FileNotFoundError`` and status 1.

Not tried: a utilization or layer fault on the real bank. Changing ``CORE_UTILIZATION`` in a
copy of the settings made the utilization item fail on an earlier trial database.

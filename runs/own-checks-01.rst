own-checks-01: the own checks of make signoff on bad inputs
===========================================================

``make signoff`` builds both levels to GDS and views, runs sign-off in full at each level, and
then runs the project's own checks. Each of those checks has been seen to fail on a bad input
at least once. Most were tried when they were written, and this record adds the ones that had
not been, or whose failure was only described in a comment.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen to fail
     - Record
   * - ``make scan-describe``
     - a partition copy with one scan input left open
     - yes, repeated in every run of the target
     - scan-01
   * - ``make scan-shift``
     - two scan inputs swapped, and a chain declared on the wrong phase
     - yes, repeated in every run of the target
     - scan-01
   * - ``make xcheck``
     - ``XCHECK_ARGS=+reset_ns=0.3``
     - yes, status 2 from make, 3,525 unknown samples
     - this record
   * - ``make cell-mix``
     - a copy of the placed bank with SLVT cells and ``hold<N>`` names
     - yes, status 2
     - power-01-cell-mix
   * - ``make idle-power``
     - an activity summary whose idle window is the busy window
     - yes, status 2
     - power-01-idle-power
   * - ``make ir-check``
     - a top database with 58,044 supply pins on no net
     - yes, stopped before the analysis
     - power-01-ir-drop
   * - ``make bank-check``
     - a copy of the placed bank with an SRAM flipped, a pin moved and a scan input open
     - yes, status 1, 8 items failed
     - bank-03
   * - ``make top-check``
     - a copy of a trial top with two partitions moved or turned, a pin moved and an enable cut
     - yes, status 1, 7 items failed
     - this record
   * - ``make flat-timing``
     - missing netlists and SPEF, and the partition's SPEF given as the top's
     - yes, status 2
     - flat-01
   * - ``make handoff``
     - views that are not built yet
     - yes, status 2, 16 files missing
     - this record

Four-state check
----------------

``tests/xcheck/ceiba_spm_xcheck_tb.sv`` holds every reset for ``reset_ns`` (40 ns unless given)
and then samples the seven control outputs on every core clock edge for 500 cycles. With
``+reset_ns=0.3`` the resets end before the first edge of any clock, so no flop is ever
reset::

    make xcheck XCHECK_DIR=build/own-checks/xcheck-reset XCHECK_ARGS=+reset_ns=0.3

It failed, and make stopped with status 2::

    XCHECK FAIL 8.870 ns: local_req_ready is x
    XCHECK FAIL 8.870 ns: local_rsp_valid is x
    XCHECK FAIL 8.870 ns: link_rx_credit is x
    XCHECK FAIL 8.870 ns: link_tx_valid is x
    XCHECK FAIL 8.870 ns: link_up is x
    ...
    XCHECK FAIL: 3525 unknown control output samples

3,525 samples are about seven outputs over 500 cycles, so every control output stayed
unknown. The same RTL with the default reset passed (``XCHECK PASS: no control output unknown
in 500 cycles after reset``). The bench prints only the first 20 failing samples.

Floorplan check of the top
--------------------------

``scripts/check_floorplan.py`` held only the partition to its floorplan. It now takes
``--level ceiba_spm`` for the placed top, and ``make top-check`` runs it. The top's items are
the outline, the eight copies in two rows of four (north row R0, south row MX, columns aligned),
the channels between copies (at most 12 um), no cell within 2 um of a copy, the pin sides (flit
port west, local port east, AHB-Lite with the functional clocks and resets south, test pins
north) and layers, no signal wire above M7, supply straps up to M9, and scan flops with their
enable from ``scan_en``. The chains are not traced there, because the top's chains run through
the partitions and lockup latches, which ``make scan-describe`` follows.

No top database of the main build existed, so the check ran on a copy of a trial top's
placement (``build/ceiba_spm-trial/placed.odb``, placed against trial partition views). It
passed 14 of 14, with channels of 11.664 um and a spine of 60.210 um. The partition's own
check gave the same 23 items as before on ``build/spm_bank/placed.odb``.

``tests/cases/damage_top_floorplan.tcl`` wrote a copy of the trial top with ``u_bank5`` turned
to R0, ``u_bank2`` moved 2 um east, the ``link_up`` pin moved to the east edge and the enable of
one scan flop cut::

    TOP_DB=build/own-checks/top-trial-placed.odb DAMAGED_DB=build/own-checks/top-trial-damaged.odb \
      openroad -no_init -exit tests/cases/damage_top_floorplan.tcl
    openroad -python -no_init -exit scripts/check_floorplan.py --level ceiba_spm \
      --db build/own-checks/top-trial-damaged.odb --floorplan build/own-checks/top-trial-floorplan.odb

It exited with status 1::

    FAIL partitions fixed: not fixed: u_bank2, u_bank5
    FAIL partition orientation: u_bank0 to u_bank7: R0, R0, R0, R0, MX, R0, MX, MX (north row R0, south row MX wanted)
    FAIL partition rows: copies out of their rows or order
    FAIL channels: between copies 11.664, 13.664, 9.664, 11.664, 11.664, 11.664 um, at most 12.0
    FAIL keep-outs: 18596 cells inside, first _39814_ near u_bank5
    FAIL pin side: 1 elsewhere, first link_up (not west); 0 without a side
    FAIL scan enable: 1 SE pins not from scan_en, first _70400_
    check_floorplan: 7 passed, 7 failed

Turning ``u_bank5`` to R0 also moved its outline up by its own height into the spine, so the
keep-out item failed with it. The layer items were not seen to fail, since the placed top has
no signal wiring yet.

Hand-off
--------

``make handoff`` copies each level's views into ``build/handoff/<level>/`` and writes a
``manifest.sha256`` there. It first checks that every file exists. With the partition not yet
routed and the top not yet past placement it failed with status 2::

    handoff: build/spm_bank/final.gds is missing
    handoff: build/spm_bank/final.v is missing
    ...
    handoff: build/ceiba_spm/views/ceiba_spm_fast.spef is missing
    handoff: 16 files missing

The copy and the manifest were tried on a scratch copy of the repository with a stand-in file
at every view path. It wrote 13 files for the partition and 11 for the top, and ``sha256sum
-c manifest.sha256`` passed on both.

Dry run of make signoff
-----------------------

``make -n signoff`` prints the loop and its steps without running them, because the loop calls
make through a variable of its own. Each step was then listed on its own with ``make -n``.
The loop itself ran with four steps given on the command line, one of them a target that does
not exist::

    make signoff SIGNOFF_STEPS="top-nonexistent xcheck handoff flat-timing-bank" \
      SIGNOFF_WORK=build/own-checks/signoff-loop

It ran all four, exited with status 2, and wrote ``results.txt``::

    FAIL top-nonexistent (1 s)
    PASS xcheck (1 s)
    FAIL handoff (1 s)
    PASS flat-timing-bank (183 s)
    2 passed, 2 failed, ended 2026-12-20 14:43:58 UTC

A top stage that has no rule yet fails the same way and is counted, not skipped. Note that ``make -n`` still runs a recipe line that names ``$(MAKE)`` itself. The
top's ``layout.env`` rule is such a line, and ``make -n top-final`` wrote that file with make's
echo lines in it. The file was removed, and ``make -n`` should not be used on the top's final
stage while a real run depends on that file.

Not checked
-----------

- ``make ir-check`` has not failed on its sources through the target. The one-bump case of
  power-01-ir-drop ran on a connected copy outside the target, and no top database with
  connected supply pins exists to repeat it.
- ``make signoff`` itself has not run end to end, since the top was not routed during this
  work. Of its own-check steps, ``xcheck``, ``cell-mix`` (the partition's final database),
  the partition's floorplan check (placed and final databases, 23 passed each), ``top-check``
  (trial top), ``flat-timing`` (trial top) and ``handoff`` ran. ``scan-describe``,
  ``scan-shift``, ``idle-power`` and ``ir-check`` did not, because each depends on the top's
  placed database and would have started the top's stages in the main build.

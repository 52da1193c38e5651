bank-08: detailed route, fill and GDS
=====================================

This run adds ``make bank-route`` (``detail_route.tcl``, saved as ``routed.odb``) and
``make bank-final`` (fill, ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``), and writes
the views from the routed and filled database.

Routes
------

The router keeps to M2 to M6, the global route's layers, and reaches the cells' pins on M1.
It ran twice with 4 threads, both times to no violation. The first route was on the global
route of bank-07 (RTL at 339b39b). The bank RTL then changed (4992eac), and ``make`` rebuilt
the partition from synthesis for the second, which is the one kept.

.. list-table::
   :header-rows: 1

   * - Step
     - First route, violations
     - First route, elapsed
     - Second route, violations
     - Second route, elapsed
   * - pin access
     -
     - 8 min 17 s
     -
     - 7 min 22 s
   * - iteration 0
     - 9,810
     - 19 min 23 s
     - 10,054
     - 21 min 53 s
   * - iteration 1
     - 1,674
     - 25 min 45 s
     - 1,586
     - 20 min 55 s
   * - iteration 2
     - 1,179
     - 16 min 45 s
     - 1,297
     - 12 min 53 s
   * - iteration 3
     - 32
     - 7 min 25 s
     - 35
     - 7 min 32 s
   * - later iterations
     - 2, 2, 0
     - 3 min 29 s
     - 5, 5, 0
     - 3 min 29 s

Iteration 0 leaves mostly end-of-line keep-out and spacing markers on M2 (3,969 and 632 of
the 10,054 in the second route). The kept route has 194,216 um of wire (M2 40,645, M3 86,765,
M4 44,561, M5 18,059 and M6 4,184 um) and 347,507 vias. Nothing is routed above M6.
``check_antennas`` found nothing, since the kit has no antenna rules.

Global route before the second route
------------------------------------

On the rebuilt database the global route stage stopped inside ``repair_timing``::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (240, 20) usage=65535 limit=3300

The stage had opened the incremental router before ``repair_design`` and closed it after the
last legalization, so the router followed every resizer move. It now opens the incremental
router only around each legalization, as ORFS does, and the stage passed. Pin access moved
out of the global route stage too, since the detailed router computes it again anyway, which
saves about 7 minutes.

.. list-table::
   :header-rows: 1

   * - Global route, second database
     - Value
   * - Overflow
     - 0 (M2 44.1%, M3 44.8%, M4 21.8%, M5 9.6%, M6 2.7% used)
   * - Func setup at SS
     - +5.9 ps
   * - Func hold at SS and FF
     - +14.5 and +4.6 ps
   * - Shift hold at SS and FF
     - +25.2 and +6.8 ps
   * - Hold buffers
     - 2,340, 3.50% of cell area

Fill and GDS
------------

Only plain fillers are placed, of both flavours, since a filler takes the implant of the cells
beside it (with RVT fillers alone the placer stopped with ``DPL-0050 No fillers found for
LVTN``). The stage checks that the cells cover the rows' whole area. The GDS is the platform's
merge (``def2stream.py``) through a technology file whose LEF paths count from the DEF's
folder. The SRAMs have no GDS and stay empty cells. KLayout chooses the output format by the
file's extension, so the stream is written to ``final.tmp.gds`` and then renamed.

Sign-off on the first route
---------------------------

We filled the first route and streamed its GDS in a trial folder, and ran ``signoff run
signoff/spm_bank.toml -D build=build/spm_bank/trial2 --only timing,layout,decks`` (the
configuration now takes its build folder from ``[vars]``). All 16 checks that ran passed:
placement, grid, lvs, macros, routing, parasitics, electrical, slack (54 items in three modes
at two corners), corners, power, ir, drc, clocks, sdc, constrained and exceptions. The deck
left 13,891 markers in 13 rules that stock blocks break too, which are not judged. Its last
lines::

    figures: die_area_um2=14515 core_area_um2=13989 cell_area_um2=4864.5 wire_length_um=1.9414e+05 power_mw=19.166 period_ns=1 setup_slack_ns=0.006744 hold_slack_ns=0.0018 timed_endpoints=39440 exceptions=6 excepted_endpoints=0
    SIGNOFF PARTIAL spm_bank (not signed off): 16 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, rebuilt, levels, goals, faults, record

The four timing audits (clocks, sdc, constrained, exceptions) took 101 minutes with 2 cores,
most of the run. The kept route is judged in the full run (bank-09).

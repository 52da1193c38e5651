bank-09: first full sign-off of the bank
========================================

The database is the second route of bank-08 (bank RTL at 4992eac), filled and streamed by
``make bank-final``. We ran::

    signoff run signoff/spm_bank.toml -j 4 --record

It took 4,594 s. The four timing audits (exceptions, clocks, constrained, sdc) finished last,
and the layout and timing checks proper were done after 1,200 s. Its last lines::

    figures: bench_busy_start_ns=554.9 bench_busy_end_ns=3565.9 bench_local_accept_pct=100 bench_flit_accept_pct=100 bench_read_latency_cycles=8 bench_idle_start_ns=23876 bench_idle_end_ns=25876 synth_cells=28631 die_area_um2=14515 core_area_um2=13989 cell_area_um2=4868.1 wire_length_um=1.9422e+05 power_mw=19.161 period_ns=1 setup_slack_ns=0.017532 hold_slack_ns=0.000991 timed_endpoints=39440 exceptions=6 excepted_endpoints=0
    SIGNOFF FAIL spm_bank (not signed off): 25 passed; failed: structure; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, rtl, equiv, crossings, gatesim
     - pass
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - pass
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
   * - structure
     - fail, then pass after the fix below
   * - mutants
     - open: 25 of 30 caught, 26 needed (a bench row of ``signoff/pending``)
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable
   * - record
     - written to ``runs/signoff.csv``, not compared

Slack from the sign-off reports (extracted wires, propagated clock):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +17.5
     - +16.9
     - +195.3
     - +1.0
   * - shift
     - +9,017.5
     - +16.9
     - +9,195.3
     - +1.0
   * - capture
     - +9,017.5
     - +16.9
     - +9,195.3
     - +1.0

The power of the bench's workload is 19.16 mW, and the static drop passed the partition's
0.6% limit at it. The project's cell-mix script on ``final.odb`` counts no SLVT cell and 2,340
hold buffers, 3.50% of the 4,868.1 um2 of cell area.

Structure
---------

The structure check found two constant outputs::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": local_rsp_op[1], remote_rsp_op[1]

A bank answers only reads (op 0) and writes (op 1), because fences and errors never reach it,
so bit 1 of each response op is always 0. The port keeps the interface's two-bit op. We
listed the two bits under ``[[allow]]`` with that reason and ran ``signoff run
signoff/spm_bank.toml --only structure --out build/signoff/spm_bank.structure``, which passed
(7 of 7, "constant outputs that are listed: 2"). The whole run was not repeated for it.

Weak points
-----------

- Hold at FF has 1.0 ps of slack, on ``local_req_wdata[255]`` into
  ``u_local_queue/g_entry[1].value_q[303]``. The input's minimum delay is 0 at the mean clock
  arrival (118 ps at FF), and the capturing register is clocked 25 ps later. Flat timing at the
  top, where the launching register is real, may read a few ps less.
- Paths through the SRAMs rest on their typical-only timing views (10% derate), and their
  power on the figures of ``[power]``, so those figures are estimates.
- The DRC deck ran on 36 of the die's 150 windows. 13,889 markers lie in 14 rules that stock
  blocks break too and are not judged.
- The ``rtl`` proof is not complete: 3,138 of 18,381 compare points (the SRAM inputs) rest on
  20,000 random cycles.
- The equivalence and RTL checks compare with ``scan_en`` at 0 and leave the scan outputs out.
  The chains were traced by ``scripts/check_floorplan.py`` on ``final.odb`` (23 passed).

Repeat on the rebuilt database
------------------------------

The build cache was lost between sessions, so ``make bank-views`` rebuilt the partition from
synthesis on the same RTL and scripts (about 70 minutes at 4 threads, now with a view at the
typical corner as well), and we ran the whole check again at 25b7b21::

    signoff run signoff/spm_bank.toml -j 4 --record --out build/signoff/spm_bank.full

Every figure of the record came out the same as in the first run (the 19 figures in
``runs/signoff.csv`` did not change), and so did the slack in all three modes at both corners.
Its last line::

    SIGNOFF OPEN spm_bank (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Structure now passes with the two op bits listed. Mutants were still 25 of 30, since the run
started before the bench's new cases were merged. Those cases reach 28 of 30 at the partition
(``signoff run signoff/spm_bank.toml --only lock,design,bench,mutants`` at ecd3f6b).

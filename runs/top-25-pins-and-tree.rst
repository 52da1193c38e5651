top-25: local pins over the spine edge, a fixed tree, and the top routed on the closure RTL
==========================================================================================

Top-24 left the top of 87e197b's RTL unrouted: its global route overflowed beside the local
port pins, which the pin placer had crowded into 20 um of the east edge. This run spreads the
pins, mends two causes that top-22's sign-off showed in the tree stage, and builds the top by
make from synthesis to its final database, at 8 threads, with the partition views of bank-14.

Changes (8bce379)
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause, with the figure that showed it
   * - The local port's 610 pins are placed one by one, evenly over the 90 um spine edge
       (0.145 um apart), on M4 and M6 by turns, request and response bits interleaved.
     - The pin placer put them between y 145 and 165 um; the global route stopped on 559 and
       then 431 overflowing edges beside them (top-24).
   * - The tree stage fixes (dont_touch) its tree buffers and group buffers, as it did its
       trunks, pads and register roots.
     - The next stage's setup repair swapped eleven of top-22's core tree BUFx12f, the root
       among them, to the faster Vt. On placement estimates of top-22's databases the east
       subtree's registers came 52 to 88 ps earlier after that stage than the balance had left
       them (LI's registers the most), and sign-off read 100.5 ps of port skew on clk_core.
   * - The tree stage's electrical repair buffers every wire over 100 um.
     - The link unit's scan enable nets (one BUFx16f to 24 SE pins over 144 um, half
       perimeter) met the repair's target on placement estimates and read up to 470.7 ps
       routed: 192 of top-22's 219 slew misses at SS in sign-off.

Results
-------

Figures at SS in ps from the stages' reports (flow SDC).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-25
     - top-22
   * - placement: setup WNS / TNS
     - +11.1 / 0
     - (see top-22)
   * - tree and repair: setup WNS / TNS, hold SS / FF
     - -49.7 / -3,304.6, +5.8 / +4.6
     - -194.3
   * - global route: overflow
     - 0
     - 0
   * - global route: setup WNS / TNS, hold SS / FF
     - -141.4 / -35,621.5, -31.8 / -34.4 (hold is left to the ECO)
     - -228.3 / -46,600
   * - clk_core register clock arrivals at global route, SS: 1st percentile to max
     - 722.6 to 788.1
     - 622.3 to 745.3

The global route's worst classes (its 40 worst paths, and the endpoints of a scratch session
that routed ``grt.odb`` again and timed it, 933 failing endpoints, TNS -37.7 ns):

- LI's write-data select into XQ's bus registers, -141.4 ps: two of the four select copies
  (``in_select[0]`` and ``[1]``) sat at x = 318 um beside XQ's valid registers, and their
  signal took seven buffers and 430 ps to reach the mux at the east edge (x = 649 um) before
  the data came back to XQ; the two copies that the placer left at the edge read +16.2 ps at
  their inputs, and their quarters met.
- XQ's write data into ``u_bank4``, -130.0 ps on 24 of the 40 paths: bit 236 left its register
  towards the east edge, through an inverter at x = 646 um, and came back west along the spine
  to ``u_bank4``'s pin at x = 161 um (14 stages). The register's output also drives the scan
  input of an LI entry at the east edge: the scan stage ordered its chains on a rough placement
  that held nothing, where the two registers were neighbours.
- ``u_bank0`` into XR, -126.2 ps; the remote port's read pointer into the remote XQ's credit
  counts, -120.7 ps (15 levels, x1 cells with up to 228 ps of slew, and 55 ps of clock skew
  between the two registers after the derates and pessimism removal).

Trials from this build
----------------------

Both trials start from top-25's synthesis and floorplan in worktrees of their own, by make.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree: setup WNS / TNS
     - Global route: setup WNS / TNS, overflow
     - Worst classes at global route
   * - top-26: LI's four select copies held level with their quarter's write-data pins
     - -97.0 / -5,204.1
     - -199.1 / -35,059.9, 0
     - XQ into ``u_bank4`` (-199.1 ps, all 40 worst paths); LI's select class gone
   * - top-27: top-26, and the scan stage's rough placement holds the placement stage's cells
       (flow/ceiba_spm/anchors.tcl), and the tree stage's repair limits fanout to 24
     - -66.8 / -1,271.7
     - -116.8 / -13,070.4, 0 (routing usage 27.3% against 29.5%)
     - remote port into the link TX FIFO (-116.8 ps), ``u_bank4`` into XR (-115.7 ps), XR's
       slots (-114.3 ps); LI's select and XQ into ``u_bank4`` gone

Top-26 alone was not an improvement: XQ's bus class grew as the scan neighbours stayed.

Top-27 (commits 0f6aedc, 271c02b) was routed by make in its worktree: 81 minutes, 0 violations.
On its extracted routed database (the ECO's before step, flow SDC) it read setup -171.8 ps at SS
with TNS -19,214.3 ps (top-25: -178.5 ps, -49,352.3 ps), hold -80.0 ps at SS and -78.5 ps at FF
before repair, and 43 slew misses, 12 of them on clock gate SE pins (top-25: 168 and 159). Its
worst paths start at ``u_bank4`` (-171.8 ps) and at the remote port's ``header_sent``
(-137.7 ps). It is merged (5481b73). Its ECO changed 4,258 cells and 2,770 nets; the ECO's first detailed route stopped on DRT-1231 at ``u_link_unit.u_rx_fifo.g_entry[7].data[7]``'s SE pin, and the second, which routes the whole top again, was stopped by hand to free memory for top-25's sign-off runs. Top-27 has no ECO result and no sign-off run.

Route, ECO and final database (top-25)
--------------------------------------

The detailed route took 84 minutes and ended with 0 violations (iteration 0: 23,779). The ECO
(hold and slew repair; setup repair is left out at the top) changed 2,528 cells and 1,861 nets;
its first detailed route stopped on DRT-1231 at ``u_remote_xq.bus_wdata[6]``'s SE pin after
34 minutes, and its second session routed the whole top again, with 0 violations.

.. list-table::
   :header-rows: 1

   * - Database (flow SDC, extracted)
     - SS setup WNS / TNS
     - SS hold
     - FF hold
     - slew misses
   * - routed
     - -178.5 / -49,352.3
     - -63.4
     - -60.1
     - 168 (159 on the link unit's clock gate SE pins, up to 428 ps)
   * - after the ECO
     - -177.9 / -51,440.6
     - -2.9
     - -8.6
     - 140

The routed top's worst classes were LI's select into XQ (-178.5 ps) and XQ into ``u_bank4``
(-156.1 ps), the two that top-27 answers. The link unit's scan enable nets were one BUFx24 to
117 SE pins within 62 um (half perimeter) after the tree stage's repair: under the target on
placement and global route estimates (no SE pin in either stage's report), 428 ps routed. The
wire-length limit of 8bce379 did not reach them; top-27 limits fanout to 24 in that repair.

Sign-off (top-25)
-----------------

Sign-off's groups were run on top-25's final database in three runs side by side, each with
``--only`` and its own ``--out`` (timing, DRC, and the rest of the layout groups). Bench,
coverage and mutants were not run again: the RTL is 87e197b's, on which they passed with
``--only``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, structure, equiv, placement, grid, rtl, power, gatesim, parasitics,
       corners, DRC, LVS, macros
     - pass (antenna and frozen not applicable). The first run of the layout groups was killed
       by the kernel's out-of-memory killer (18 GB) after gatesim, beside top-27's ECO; LVS and
       macros passed in a run of its own after that, whose routing and IR groups had not ended
       when this record was written; the clocks group had not ended either
   * - slack
     - open: setup -177.9 ps at SS in func on 1,033 of 35,905 endpoints (TNS -51.24 ns), worst
       LI's select copy into ``u_local_xq.bus_wdata[78]``; ``scan_out[55]`` output budget
       -20.2 ps; hold -9.2 ps at FF in func and -8.0 ps at FF in shift and capture, at
       ``scan_in[25]`` into ``scan_entry_3_4`` only
   * - electrical
     - open: 112 slew misses at SS, 116 at TT, 139 at FF, in each mode; worst a clock root mux
       input (488.8 ps), then the link unit's clock gate SE pins (up to 394.2 ps at FF)
   * - crossings
     - fails: the static entry for ``test_mode`` matches no crossing; sign-off found none from
       ``test_mode`` in capture on this layout, against ten on top-22's, with the same buffers
       and case values (read from both databases and both runs' SDC); cause not found

At SS the top's clk_core registers were clocked from 746.5 to 856.8 ps (mean 780.7 ps; sign-off's
timing tables); the latest are scan entry latches. Own checks on top-25: ``make cell-mix``,
``make top-check``, ``make scan-describe`` and ``make scan-shift`` pass. Flat timing, idle
power, IR, the four-state check and the hand-off were not run on it.

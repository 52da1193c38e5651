top-21: entry latch branches, tree nets on M6/M7, and an ECO that routes in sessions of its own
===============================================================================================

Release 1.0 left the top with four classes of miss that lie in the flow, not the RTL
(release-1.0): the scan entry latches clocked straight from their root gates over up to 243 um
of wire, the worst setup path made by hold buffers strung along a long input wire, 417 router
markers after the ECO, and the core tree's late right half with its nets on M4 to M7. This
trial (branches trial-closure-4 and trial-closure-4b, merged as e16433c) took top-20's placement
of 712d63e and ran the tree stage and everything after it into trial folders. Figures are at SS
in ps from the stages' reports unless named otherwise.

Changes
-------

- Tree nets on M6 and M7 (trial-clock-m6, 3592303). With them the tree stage's balance on a
  global route agreed with the global route stage within 6 ps in top-20.
- Entry latch branches (``cts.tcl``, ENTRY LATCH BRANCHES). Each root gate drives its seven
  entry latches through BUFx12f repeaters to the latches' centre and a leaf there, with pads
  from the linear model, and the balance pads each branch on measured arrivals up to its
  partition's registers (the pin arrival plus the partition's insertion).
- The ECO's detailed route runs in sessions of its own (``eco.tcl``, ROUTE IN SESSIONS OF ITS
  OWN). The router reads the design once a session. In top-20 its first call stopped on
  DRT-1231, and the calls after it in the same session checked against its unfinished copy:
  281 of the 284 shorts they reported are not in the saved database, whose only real short is
  the one that sign-off's routing and LVS checks found in release-1.0.
- New hold buffers go beside their loads (``eco.tcl``, HOLD BUFFERS AT THEIR LOADS). Repair
  times a net that it changes with no wire at all (EST-0027), so it took the five BUFx2 along
  the input wire of ``local_req_wdata[85]`` for free. Each new hold buffer with one load, or a
  chain of them, is moved beside the first cell after it ahead of legalization.

Two other fixes failed and are not kept. Placement estimates for the nets that repair changes
(``estimate_parasitics -placement`` ahead of the SPEF) stopped setup repair with GRT-0703 while
the incremental global route was active, and with the incremental route started after repair,
setup repair aborted in the resizer's journal (``dbDatabase::commitEco``, signal 6). The same
abort then came back without the estimates, three more times: with the stock moves, without
buffer removal and buffering, and with only Vt swap, sizing and pin swap. It always came in the
first pass, on the routed top of this trial only (top-20 and the M6/M7 trial repaired setup
without it), and its cause was not found. Setup repair is therefore left out of the top's ECO
(trial-closure-4b), which repairs slew and hold only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-20 (712d63e, release 1.0)
     - top-21 (closure-4b)
   * - core registers at global route, 1st pct to max
     - 780.1 to 877.8
     - 720.2 to 778.9
   * - entry latches against their partition's registers (tree stage)
     - about 245 early
     - -8.2 to +21.9
   * - global route: setup WNS / TNS, hold SS / FF
     - -166.1 / -34,130.5, -82.4 / -92.3
     - -141.6 / -17,670.3, -33.7 / -46.1
   * - routed and extracted: setup WNS / TNS
     - -195.3 / -63,214.3
     - -157.0 / -35,555.9
   * - routed: hold SS / FF
     - -114.9 / -104.2
     - -88.7 / -78.5
   * - detailed route
     - 0 violations, 2,122 s
     - 0 violations, 1,933 s
   * - ECO: cells added, hold buffers
     - 3,718, 2,487
     - 1,952, 1,798 (1,792 moved to their loads)
   * - ECO route
     - 417 markers left after 4,627 s in one session
     - DRT-1231 in the first session (535 s), 0 violations in the second
   * - after the ECO: setup WNS / TNS
     - -332.7 / -18,622.6
     - -152.3 / -40,216.0
   * - after the ECO: hold SS / FF
     - -3.7 / -18.9
     - -3.7 / +1.3
   * - slew misses after the ECO (flow's count)
     - not recorded
     - 228

Sign-off groups on the final top of closure-4b (``signoff run --only
parasitics,corners,slack,electrical,clocks,routing,lvs`` on the trial build, with the pending
rows of release 1.0):

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.0
     - top-21
   * - slack, setup at SS
     - -333.3 on 575 endpoints
     - -152.9 on 1,117 endpoints (TNS -40.44 ns), worst ``local_req_be[12]`` into
       ``u_local_port.req_be[12]``; output budget of ``local_req_ready`` -15.9
   * - slack, hold
     - -18.9 at FF (func, shift, capture)
     - func met at every corner; shift and capture -31.2 at SS (45 endpoints, local port
       inputs into ``in_skid``), -8.8 at TT, -4.8 at FF (``scan_in[2]`` into
       ``scan_entry_0_2``)
   * - electrical, slew at SS
     - 319 pins, worst the entry latches of u_bank4 (682.7)
     - 166 pins, worst the scan enable at the clock gates of the link unit's receive FIFO
       (``u_icg_copy37/SE``, 447.0)
   * - clocks
     - port skew 252.6 at SS (70 registers over), clock slew 625.7 at TT (56 pins)
     - 38 of 39 items pass; port skew 58.9 at SS (7 registers over 50), ``scan_entry_2_0``
       at 837.7 against a mean of 778.8, the entry branch of u_bank2 one pad (about 32) past
       a gap of 10.3; clock slew passes
   * - routing, lvs
     - one short
     - clean (each fails only on its pending row of release 1.0, which asks to be removed;
       both rows are removed)
   * - parasitics, corners
     - PASS
     - PASS

Flat timing on the same top (``make flat-timing`` in the trial worktree): func setup -163.8 at
SS on 1,183 endpoints (TNS -42,899.0), hold -2.7 at SS and -3.6 at FF in func and -3.7 at SS in
capture, each on one endpoint; shift passes. Release 1.0 read -371.7 and -18.9.

Rebuild by make
---------------

After the merge (e16433c and the tidied ECO, b6a3a20), ``make top-views`` on the main build
folder, with top-21's stages up to the routed database copied in, ran the partition's ECO again
under the changed common script (byte-identical ``eco.odb``, so nothing after it ran) and the
top's ECO, fill, GDS and views. The top's ``eco.odb`` and ``final.odb`` are byte-identical to
the trial's, and its ECO report reads the same figures. ``runs/ceiba_spm.png`` is that final
top, written by ``make top-picture``.

Not done
--------

The trial's top was not judged by a full ``signoff run``, and its hand-off was not made.
Setup TNS is worse than top-20's since setup repair is left out. The setup classes that need
RTL (the XQ buses into u_bank3, u_bank7 and u_bank4, XR's rdata from u_bank4, the link FIFO's
read pointer into the remote port, the local port's inputs) are untouched.

bank-11: the partition of revision 1
====================================

The top of top-14 missed setup by 241.6 ps at global route on the paths that cross the spine:
the core reset from one register into every partition, XQ's buses through the input queue's
bypass and the arbiter (331 to 338 ps of setup arc behind 241.7 ps of insertion in the
partition's view), the home agent's drain epochs, and the response buses through XR's source
multiplexer. Revision 1 of the specification lands every functional partition input in a
register at its pin, drops BI so that the arbiter works on registered heads into SA, grows
the input queues to four entries for the longer credit loop, and gives every crossing a
budget of its own (600 ps into an input pin, 650 ps behind a flag, 700 ps behind the response
AND, 300 ps for the test controls). This record covers the partition's RTL checks and its
build by ``make bank-views`` on that RTL.

Why BI and not RD
-----------------

The partition of top-13 had RD to BO at +14.1 ps over 19 levels at global route, and the
SRAM's Liberty gives 218 ps of clock-to-output, so RD merged into BO would miss by about
200 ps. The arbiter into BI had +15 ps, most of it the grant's fanout into the 256-bit
multiplexer, and the compare of the two registered heads runs beside the arbiter.

RTL checks
----------

- Slice bench 21 of 21 and partition bench 15 of 15 (``signoff run ... --only
  design,bench``), with ``local_accept_pct`` 100, ``flit_accept_pct`` 100 and
  ``read_latency_cycles`` 8; ``make xcheck`` passes.
- ``make model`` passes every configuration of the pipeline model on the new stage table; a
  bus epoch history one cycle shorter fails (broken variant 9).
- Mutants and coverage pass at both levels (``--only mutants,coverage``, 421 s and 808 s).
  Five mutants survive and are listed in ``signoff/pending``.

Two faults were found after the RTL was first written, and both are fixed:

- Read eligibility took the SRAM from a waiting write-back even when the round robin then
  granted a write, so one bank served local reads against remote whole-line writes at
  0.667 requests per cycle. A stand-alone run of the partition read 1.000 after the
  favoured-write rule (``+test=read_write_mix`` now measures 1.000 in the slice).
- XR's single round-robin pointer could refuse a bank's returning flag at every return. One
  pointer per phase of three cycles bounds a source's wait at 27 cycles
  (``+test=xr_rotation`` fails on the old XR with 69 cycles).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells
     - Flops
     - Input queue flops
     - Response queue flops
   * - before (bank-10)
     - 31,028
     - 6,471
     - 946 each
     - 1,077 each
   * - revision 1
     - 31,544
     - 6,579
     - 1,263 each
     - 814 each

SA holds what BI held, so dropping BI saves almost no flops. The response queues went from
four entries to three, since a slot now lives from the SA grant to the pop, three edges.
The floorplan at 54% gives a die of 151.200 x 102.060 um (15,431 um2, against the goal of
16,000 um2), and 7 chains of at most 940 flops.

Flow
----

``make bank-views`` at 32eefba (before the grid of power-02), in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ps)
     - Fast setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - placement (ideal clocks)
     - +25.1
     -
     - +19.6 (SS)
     -
   * - clock tree, after repair
     - -4.3 (TNS -44.7)
     - +123.4
     - +27.4 (SS), +10.0 (FF)
     - 2,652 hold buffers, 3.60% of cell area
   * - global route, after repair
     - -11.4 (TNS -685.9)
     - +123.1
     - +27.4 (SS), +9.6 (FF)
     - overflow 0, 3,032 hold buffers, 4.09%

The worst paths at global route are the clock gating checks of the stored entries' gates
(``copy_landing`` and the write index into ``u_remote_queue/g_entry[0].u_gate``) and the
response outputs, where the grant register copy, its buffers, one NOR and the output buffer
reach the pin 9.8 ps after the 300 ps that the 700 ps budget leaves. Internal paths keep at
least +0.8 ps (``rd_raw_data_q`` into ``home_ecc_corrected``).

A first build with 600 ps on ``scan_en`` missed by 287 ps at the clock gates' test enables
after the tree, in the flow's own SDC, where the test controls are free at 1.0 GHz. The test
controls and scan ports went back to 300 ps (e2f56be).

The build routed with 0 violations in 68 minutes on four threads, and its views give a mean
register clock arrival of 243.23 ps at SS. The top trials of top-16 use these views. The
README's picture of the partition (``spm_bank.png``) is this routed build, drawn by the
klayout command of ``make bank-picture`` from its ``final.def``.

Rebuild with the grid of power-02
---------------------------------

``make bank-views`` at 6752430, from the power grid stage on (the synthesis and floorplan
are the same), with the detailed router now pinned at eight threads and the new ECO stage
between route and final:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ps)
     - Fast setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree, after repair
     - -16.9 (TNS -1,748.3)
     - +121.2
     - +27.8 (SS), +9.9 (FF)
     -
   * - global route, after repair
     - -17.0 (TNS -1,350.5)
     - +125.7
     - +29.0 (SS), +10.0 (FF)
     - overflow 0, 3,218 hold buffers, 4.32%
   * - detailed route, extracted (ECO before)
     - -15.3 (TNS -941.4)
     - +118.2
     - +22.8 (SS), +7.1 (FF)
     - 0 router violations in 40 minutes, 36 pins over the slew limit
   * - after the ECO
     - -89.8 (TNS -8,673.5)
     - +86.2
     - +24.6 (SS), +9.4 (FF)
     - 0 slew violations, 0 router violations, 3,256 hold buffers, 4.36%

The routed partition missed only on the response outputs, the path from a grant register copy
through its buffers, the NOR and the output buffer, which needed about 285 ps against the
270 ps that the 700 ps budget leaves. The ECO repaired the 36 slew violations and 434
endpoints (552 cells resized, 15 cloned, 38 hold buffers), rerouted 670 nets, and made setup
worse. After it the flop's output net carries 11.5 fF instead of 2.5::

    289.4 ^ u_local_response/g_ready[3].ready_copy_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    470.9 ^ u_local_response/g_ready[3].ready_copy_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    525.2 ^ place5505/Y (BUFx6f_ASAP7_75t_L)
    572.9 ^ clone10106/Y (BUFx12f_ASAP7_75t_L)
    621.6 v output842/Y (BUFx4f_ASAP7_75t_L)
    -89.8   slack (VIOLATED)

Two changes followed (c4e547b): the response fields get 680 ps of the top's side, which
leaves the bank 290 ps, and the partition's ECO repairs without gate cloning. The partition
is being rebuilt with both from the floorplan on, and it has not been signed off on the RTL
of revision 1. The last full sign-off of the partition is that of bank-10, on the RTL before
the revision.

What was not run
----------------

- ``signoff run`` on either build of this record.
- ``make ir-check`` on the partition of revision 1 (power-02 measured the grid on the RTL
  before the revision).
- Flat timing with the top.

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

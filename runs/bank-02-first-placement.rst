bank-02: first placement of the full bank
=========================================

This is the first run of ``make bank-place`` on the bank RTL as committed (4b943ca), from a
clean build folder. It went from synthesis to a placed database in 8 min 27 s with 4 threads.

Size and floorplan
------------------

Synthesis gave 33,383 cells (SRAMs included) and 4,401 um2 of standard cells, with 6,185 flops.
The plan's 24,000 cells and 3,200 um2 were estimates, so the floorplan was derived again from
the netlist.

- The floorplan counts each flop at the size of its scan replacement (SDFHx1, 0.365 um2, in
  place of 0.292 um2), since scan is inserted after the core is sized. This gives 4,916 um2 of
  cells and 3,160 um2 of SRAM.
- At 54% the core needs 14,955 um2. A 1.5:1 rectangle is then 149.47 um wide (on a 0.432 um
  grid) and 99.90 um high (whole pairs of rows), so the utilization is 54.1%.
- The die adds four rows (1.08 um) on every side, for the pins and the taps: 151.632 x 102.060 um.
- The five SRAMs are 75.24 um wide together. Of the 74.23 um left, channels A and B (two SRAMs
  each) get 28.51 um and channel C (the check SRAM) gets 17.21 um. Rows are cut 2 um around
  every SRAM.
- The 1,235 signal pins are 0.121 um apart on average along the south edge, alternately on M3
  and M5, so pins on one layer are 0.24 um apart.

The bank is 18.6 um wider and 13.2 um higher than the plan's 133 x 89 um. Two rows of four
banks with 12 um channels and the 60 um spine then need about 643 x 264 um, against the plan's
first die estimate of 600 x 250 um.

Scan
----

All 6,185 flops became SDFH and were stitched into the RTL's 8 chains (``BANK_SCAN_CHAINS``),
773 or 774 flops each. Seven chains would hold them at 884 flops each, under the 1,000 limit.

Timing
------

``repair_timing`` met the functional mode at SS after global placement. The figures are from
``report_timing.tcl`` on the placed database, with the functional SDC, the slow corner alone,
placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - after global placement and ``repair_design``
     - -76.0
     - -42,959
     - 990
   * - after ``repair_timing`` and legalization
     - +0.1
     - 0
     - 0

Hold was not repaired, since the clock tree is not built. With ideal clocks it is +17.7 ps at
SS and +2.9 ps at FF. ``repair_timing`` resized 249 cells (177 of them by flavour), added 10
buffers and cloned 7 gates. Placement with ``repair_design`` added 986 buffers, and 1,232 port
buffers took the place of 2,814 buffers from synthesis. The cell area is 5,040 um2.

The worst paths that remain point at the RTL. Levels count
the cells on the data path, buffers included.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack (ps)
   * - ``local_req_line[7]`` (port, 300 ps outside)
     - ``u_writeback/lost_q[2]``
     - 18
     - +0.1
   * - ``local_req_line[7]``
     - ``u_local_queue/g_entry[0].u_gate`` (ICG enable)
     - 15
     - +1.2
   * - ``local_req_line[7]``
     - ``u_local_queue/g_entry[0].value_q[*]``
     - 16
     - +1.4
   * - ``rd_raw_data_q[189]``
     - ``u_remote_response/g_entry[1].value_q[256]``
     - 23
     - +5.8
   * - ``rd_raw_data_q[211]``
     - ``u_local_response/g_entry[1].value_q[257]``
     - 20
     - +9.6

The port paths go from the request line through the arbiter's compare with the lines under
write-back. The internal ones go from the raw SRAM data through the ECC decoder into the
response queue's status bits.

Not checked
-----------

- Slack was met with no margin, and the clock tree and routing will take some of it.
- Hold, power, idle power, the SLVT share and IR drop need later stages or the bench.
- The Liberty models in ``build/spm_bank/views`` come from this placement with ideal clocks,
  so they hold no clock insertion delay.

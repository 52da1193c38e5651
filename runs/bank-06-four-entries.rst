bank-06: four write-combining entries
=====================================

``WCB_ENTRIES`` went from 5 to 4 in ``spm_pkg`` (a8522c4). Four is the least that the
specification accepts, and the first synthesis at 5 entries gave 33,382 cells against the plan's
24,000. We ran ``make bank-place`` from synthesis with no other change. ``BANK_SCAN_CHAINS``
stays 7. The run took 12 min 51 s with 4 threads.

Results
-------

The 5-entry column is bank-02 for synthesis and bank-05 for placement. The 4-entry figures come
from ``synth_stat.txt``, ``floorplan.rpt``, ``scan.rpt`` and ``place_func_slow.rpt``. Slack is
the functional mode at SS with ideal clocks and placement parasitics. Cell counts include the
five SRAMs at synthesis and leave out taps after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5 entries
     - 4 entries
   * - Cells after synthesis
     - 33,382
     - 30,227
   * - Flops
     - 6,185
     - 5,826
   * - Standard-cell area after synthesis (um2)
     - 4,401
     - 4,040
   * - Die (um)
     - 151.632 x 102.060
     - 148.176 x 99.900
   * - Utilization at the floorplan
     - 54.1%
     - 53.9%
   * - Longest chain (7 chains)
     - 884
     - 833
   * - Setup WNS after placement (ps)
     - +5.8
     - +24.4
   * - Hold WNS at FF, ideal clocks (ps)
     - +1.5
     - +3.3
   * - Placed cells
     - 34,165
     - 31,008
   * - Placed cell area, taps included (um2)
     - 5,050
     - 4,651
   * - LVT share of placed cells
     - 25.2%
     - 24.0%

The bank is still 26% over the plan's 24,000 cells. The floorplan stage sized the core from
the new netlist, so the die shrank by 3.5 um in width and 2.2 um in height. The five SRAMs now
leave channels of 27.216 um (A and B) and 16.344 um (C).

``repair_timing`` reached its 25 ps margin on every endpoint but one. Its last line was::

    final |       0 |     333 |       17 |      5 |    16 |    +0.0% |   25.032 |        0.0 |        0.0 |      0 | u_remote_response/g_entry\[0\].value_q\[257\]$_DFF_P_/D

The worst paths after placement:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack (ps)
   * - ``rd_raw_data_q[58]``
     - ``u_remote_response/g_entry[0].value_q[257]``
     - 20
     - +24.4
   * - ``remote_req_line[3]``
     - ``u_remote_queue/g_entry[0].value_q[137]``
     - 14
     - +26.4
   * - ``local_req_line[3]``
     - ``u_writeback/lost_q[1]``
     - 18
     - +26.9

Not kept
--------

The placement log of this run was overwritten when the next stage's first start reran
placement (a common Tcl file in its checksum list had changed) and was stopped at once. The
repair table before its last line is therefore lost, and so are the figures after global
placement. The database and the reports listed above are from the complete run.

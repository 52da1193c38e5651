bank-12: the partition of revision 1 with the 680 ps response budget
====================================================================

The partition was built again by ``make bank-views`` on c4e547b (response output budget 680 ps,
the ECO without gate cloning) and the grid of power-02, from an empty build folder.

Route and ECO
-------------

Detailed route ended with 0 violations, and the partition then read -2.2 ps at SS in the
flow's own SDC (-4.2 ps at global route). The ECO stage repaired 105 setup endpoints and 43
hold endpoints with 102 added or changed cells, and its detailed route stopped::

    [ERROR DRT-1231] Pin u_remote_queue/g_entry\[2\].value_q\[189\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 28 DRT-1231

The retry in ``flow/common/eco.tcl`` looked for the pin in the error message, which carries
only the code, so it gave up at the first attempt. The pin is now read from the stage's log
line, its net loses its wires, and an incremental global route runs before the next attempt
(c85ff26). With that the ECO routed on, but stayed at 27 violations from its second
optimization pass to its 64th (1,788 s): 12 metal spacing, 9 shorts and 6 end-of-line
keep-outs, most of them on M2 beside ECO cells, and 3 shorts of ``clknet_1_0_0_clk`` to VDD.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS FF (ps)
     - Slew misses
     - Router violations
   * - routed
     - -2.2
     - -4.2
     - +6.8
     - 17
     - 0
   * - after the ECO
     - -1.3
     - -1.3
     - +8.7
     - 0
     - 27

These are the flow's figures (``eco.rpt``), not sign-off's. The ECO's result is not clean, so
the partition of revision 1 is still not signed off. The next step is a second pass in the
ECO stage that routes the nets named in the router's violations again, as the stage already
does for violations found in its input database.

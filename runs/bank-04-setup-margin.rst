bank-04: a setup margin in placement
====================================

In bank-02 ``repair_timing`` stopped as soon as every endpoint had positive slack, so the
placed bank met 1 GHz at SS by 0.1 ps with ideal clocks. The clock tree's skew and the routed
wires will take more than that. We reran placement from the same scan database with
``repair_timing -setup -setup_margin 25``, which repairs every path to 25 ps of slack or as
close as it can get.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells resized (by flavour)
     - Buffers added
     - Cell area (um2)
     - Placement stage
   * - bank-02, no margin
     - +0.1
     - 0
     - 249 (177)
     - 10
     - 5,040
     - about 4.5 min
   * - bank-04, 25 ps margin
     - +15.1
     - 0
     - 474 (376)
     - 5
     - 5,041
     - 8 min 18 s

Slack is the functional mode at SS alone, from ``report_timing.tcl``. The margin was not
reached on 228 endpoints, all ports of the request buses into the input queue of the local
port. The repair log ends with::

    final |       0 |     474 |        5 |      8 |    12 |    +0.1% |   13.734 |        0.0 |        0.0 |    228 | u_local_queue/g_entry\[0\].value_q\[130\]$_DFF_P_/D

The worst internal path now has 25.7 ps (``rd_raw_data_q[125]`` to
``u_remote_response/g_entry[1].value_q[121]``, 18 levels). The worst port path is
``local_req_line[7]`` into ``u_local_queue/g_entry[0].value_q[129]``, 15 levels, at 15.1 ps.

We kept the margin. The flow from synthesis to placement takes about 12 min with 4 threads.
Of the 34,109 placed cells (taps left out), 25,543 are RVT and 8,566 (25.1%) LVT, with no SLVT.

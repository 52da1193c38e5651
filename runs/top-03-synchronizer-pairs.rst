top-03: synchronizer pairs in the top chains, and the crossing check
====================================================================

Sign-off's crossing and structure checks were run on the placed top of top-02 (``--only
crossings,structure``, with the partition's Liberty left out because it has no typical view yet).
The crossing check failed on every synchronizer that a top chain passed through::

    fail synchroniser/u_link_unit.u_rx_fifo.wr_gray: ... stage 1 of 2
      (u_link_unit.u_rx_fifo.u_rd_gray_sync.stage1[0]) must feed one flip-flop of its own clock
      and nothing else, and feeds u_link_unit.u_rx_fifo.g_entry[3].data[220], ...
    fail reset/rst_core_n: rst_link_n to u_link_reset.stage1: stage 1 of 2 (u_link_reset.stage1)
      must feed one flip-flop of its own clock and nothing else, and feeds u_link_reset.rst_n,
      u_link_unit.tx_credits[0]

The chains were ordered by location only, so a first stage's QN often drove the SI pin of an
unrelated register. The scan stage now finds the 35 synchronizer pairs of the top (the register
whose D input a first stage drives, directly or through one inverter) and keeps each second stage
right behind its first stage in the chain, where the first stage still feeds only its own second
stage. A chain slice that would end on a first stage takes one register more.

The same run showed four faults of the configuration, which are mended in
``signoff/ceiba_spm.toml``:

- Synthesis merges the top bit of each Gray pointer with the binary count, so the pointers'
  crossings start at ``wr_bin[4]`` and ``rd_bin[4]`` as well.
- The synchronized resets cross as ``u_core_reset.rst_n`` and ``u_ahb_reset.rst_n``, not under
  their RTL net names.
- The lockup latches make 15 scan paths between the core, link and AHB trees in the functional
  mode, listed as scheme ``other``.
- 41 inputs are read by nothing (``ahb_haddr[31:12]``, ``hburst``, ``hprot``, ``hmastlock``,
  ``htrans[0]``, ``hwdata[30:24]`` and ``local_req_addr[4:0]``), as the interface specifies.

The top was then synthesized again on the current RTL (12,740 registers, among them the home
agent's two-stage bank epoch readback) and rebuilt from the floorplan with the seven-chain
partition views (``make top-place``).

Result
------

On the rebuilt placement, with the partition's Liberty left out::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  crossings    18 of 18 items passed, 458 s
            note: listed with a reason, and not verified: other/scan_lockup_*

The 15 top chains hold 849 or 850 registers, with 13 lockup latches. Placement, with ideal clocks
(``build/ceiba_spm/reports/place.rpt``)::

    slow   setup WNS   -457.2 ps  TNS  -363993.3 ps  hold WNS     58.0 ps
    fast   setup WNS    119.5 ps  TNS        0.0 ps  hold WNS     20.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-02
     - top-03
   * - Crossing items passed
     - 9 of 16
     - 18 of 18
   * - Structure items passed
     - 6 of 7
     - 7 of 7
   * - Slow setup WNS (ps)
     - -490.0
     - -457.2
   * - Failing endpoints (slow)
     - 1,468
     - 1,515
   * - Placed cells
     - 56,168
     - 55,884
   * - Cell area (um2)
     - 9,219
     - 9,205

The home agent's epoch minimum (-480 ps in top-02) no longer appears among the 40 worst paths.
The 40 worst are all the response round trip through the XR grant (``u_remote_xr.grant[3]`` to
``u_remote_xr.rsp_rdata[234]``, -457 ps), and the flit port's credit count follows at -81 ps.

Not checked: the lockup paths, which the check takes on their reason alone, and the partition's
pins, whose directions and clocks the check cannot see without its Liberty.

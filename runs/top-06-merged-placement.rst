top-06: merged response, register and fence changes on the routed partition
===========================================================================

This run joins three changes on one line and places them on real views: the
response handshake two cycles ahead with the registered register request and
16 top chains (top-05), the fence completion from a registered snapshot of the
head's epoch check, and the bench cases that catch more mutants. The home
agent and the documents were changed on more than one branch and merged
without conflict. The conflicts were in ``signoff/pending`` and the run table.

On the merged RTL (``6638f55``) we rebuilt the partition from synthesis through
clock tree, global and detailed route, fill, GDS and views (``make
bank-views``), then synthesized the top and placed it on those views (``make
top-place``). The figures before are the main line's placed top (``757384a``) on
its own routed partition, from the same reports in that build.

Partition
---------

From ``build/spm_bank/reports/grt.rpt`` and ``route.rpt``::

    slow   setup WNS    -33.4 ps  TNS   -14036.0 ps  hold WNS     13.1 ps
    fast   setup WNS    100.9 ps  TNS        0.0 ps  hold WNS      5.0 ps
    router violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - main line
     - merged
   * - Die (um)
     - 146.880 x 98.820
     - 146.016 x 98.280
   * - Slow setup WNS after global route (ps)
     - +5.4
     - -33.4
   * - Slow setup TNS after global route (ps)
     - 0
     - -14,036
   * - Hold WNS after global route, slow and fast (ps)
     - +5.5, +4.8
     - +13.1, +5.0
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Wire length (um)
     - 194,216
     - 188,528
   * - Cells, cell area (um2)
     - 32,701, 4,868.1
     - 32,043, 4,749.9
   * - Hold buffers, share of cell area
     - 3.50%
     - 3.80%

The partition now misses setup after global route. Every failing path in
``grt_func_slow_paths.rpt`` runs from a response queue's ``pop`` register
through two buffers of its 268-bit fanout and the ``NOR2`` that gates the bus
to a response output::

    -33.5      4  u_local_response/pop$_SDFF_PN0_/QN                 local_rsp_rdata[238]
    -33.4      4  u_remote_response/pop$_SDFF_PN0_/QN                remote_rsp_rdata[28]

The output budget of 700 ps that top-05 gave the response fields leaves 270 ps
after the clock. The launch clock arrives 16 ps after the reference clock of
the budget, and the path takes 287 ps. It passed by 4.1 ps at placement,
with ideal clocks, in top-05. Register-to-register paths also miss, by up
to 18.8 ps (``u_remote_queue/read_index_q`` to ``bi_be_q[1]``, and
``rd_raw_data_q[125]`` to a response queue entry, in
``grt_func_slow_internal.rpt``). The setup repair after
global route took the partition from -62.6 ps (``grt_pre_repair.rpt``) to
-33.4 ps and stopped there. Nothing was changed here.

Top
---

From ``build/ceiba_spm/reports/place.rpt``, with ideal clocks, before::

    slow   setup WNS   -374.9 ps  TNS  -239167.7 ps  hold WNS     22.2 ps
    fast   setup WNS     65.5 ps  TNS        0.0 ps  hold WNS      6.0 ps

and after::

    slow   setup WNS   -202.2 ps  TNS   -11749.8 ps  hold WNS     24.4 ps
    fast   setup WNS     87.0 ps  TNS        0.0 ps  hold WNS      7.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - Slow setup WNS (ps)
     - -374.9
     - -202.2
   * - Slow setup TNS (ps)
     - -239,168
     - -11,750
   * - Failing setup endpoints
     - 1,354
     - 230
   * - Die (um)
     - 654.912 x 268.650
     - 651.456 x 267.570
   * - Standard cells other than partitions and taps
     - 56,227
     - 57,709
   * - Their area (um2)
     - 9,201.5
     - 9,403.6

The worst path groups before, from ``place_paths.rpt`` (slack in ps, logic
levels with buffers):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack
   * - ``u_remote_xr.grant[7]``
     - ``u_remote_xr.rsp_rdata[211]``
     - 15
     - -374.9
   * - ``u_local_xr.grant[4]``
     - ``u_local_xr.rsp_op[0]``
     - 14
     - -368.7
   * - ``u_home_agent.queue_head[0][0]``
     - ``u_home_agent.fence_done[0]``
     - 17
     - -354.3

``place_paths.rpt`` lists the 40 worst endpoints of each path group. Every
failing one of them lay in these three groups, and the listing goes on with
positive slack from the link transmit flits at +194.3 ps. After the merge,
each line is the worst path of one group in the same listing:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack
   * - ``u_remote_port.header_addr[5]``
     - ``u_remote_port.req_error``
     - 14
     - -202.2
   * - ``u_bank7/remote_req_credit``
     - ``u_link_unit.u_rx_fifo.rd_gray[3]``
     - 17
     - -188.0
   * - ``u_bank7/remote_req_credit``
     - ``u_remote_xq.credit_count[0][7]``
     - 18
     - -174.0
   * - ``u_core_reset.rst_n``
     - ``u_clock_root.g_trunk[5].u_gate.u_icg/ENA``
     - 10
     - -165.2
   * - ``u_bank4/local_req_credit``
     - ``u_local_xq.bus_valid[1]``
     - 16
     - -159.3
   * - ``u_local_xr.rsp_valid``
     - ``u_local_xr.g_slot[1].value_q[38]``
     - 12
     - -129.7
   * - ``u_bank7/scan_out[6]``
     - ``scan_out[55]``
     - 6
     - -115.6
   * - ``u_local_xq.bus_line[4]``
     - ``u_bank0/local_req_line[4]``
     - 6
     - -109.4
   * - ``u_home_agent.uncorrectable_q[7]``
     - ``u_home_agent.uncorrectable_count[6]``
     - 18
     - -95.5

The three groups of before are gone. Timed on the same placed database in a
session of its own, with placement parasitics, the worst path from an XR
grant register into the response fields now has +227.9 ps (remote) and +281.4 ps (local), and
the fence queue head reaches the registered result ``head_passed_q`` with
+39.3 ps. ``fence_done`` now follows that register, so the fourteen epoch
compares no longer reach it.

What is left is spread over the remote port, the credit returns, the request
line and the reset and scan ports. The window check of the remote port
(``header_addr`` to ``req_error``) is a carry chain of six ``MAJx2`` cells
behind an ``INVx1`` and a ``BUFx2`` that drive 18 fF and 26 fF at 150 to 168 ps
of slew. The credit pulses leave the partitions' pins (``u_bank7`` and
``u_bank4`` are the worst) and cross the spine into the link unit's receive
pointer and XQ's counters. No setup repair runs
before the clock tree, so these figures are the placed design as it stands.
In top-05 a trial repair on placement estimates took the placed top from
-261.7 ps to -120.6 ps.

Generated files
---------------

The top's chain count rose to 16 with top-05, so the chain descriptions were
regenerated from the two placed databases (``make scan-describe``): 72 chains
of 834 to 859 flops (0.971 of the longest), with the same 13 lockup latches. The
damaged copy with an open scan input still fails. The die shrank with the
partition, so ``make top-bumps`` rewrote ``signoff/ceiba_spm.bumps.toml`` for
651.456 x 267.570 um (330 VDD and 320 VSS source points).

The shift simulation then ran on the same databases, in the steps of ``make
scan-shift`` but without running the description again. Every one of the 72
chains shifted an alternating and a random pattern of 875 bits in its phase
with no mismatch, and both damaged cases failed as they should (two swapped
scan inputs in a partition copy, and chain 8 on ``scan_clk2``)::

    ceiba_spm: 72 chains, longest 859, patterns of 875 bits, verilator
    SHIFT PASS

Function
--------

On the merged RTL the twelve bench runs pass at both levels with
``local_accept_pct`` and ``flit_accept_pct`` of 100 and
``read_latency_cycles`` of 8, and the model tests and ``make xcheck`` pass.
Sign-off's mutants catch 28 of 30 (19 of 20 control) in the partition and 26
of 30 (15 of 20 control) at the top. The new response queue moved the
partition's draw, and survivor 9 (the arbiter's line compare of entry 3 for
the local head, stuck at 0) was new. It lets a local write merge into an entry
under read-modify-write, and loses the write's word when the merge falls on the
edge that issues the SRAM write. The last-entry case of ``+test=ordering``
reaches that edge in every bank and now catches it. With the compare stuck at
0 by hand in a scratch copy, the read of line 1304 (bank 0) returns the old
word, and sign-off's run catches mutant 9 in ``+test=ordering``. Survivors 4
and 30 of the partition and 1, 4, 5 and 25 of the top stay in
``signoff/pending``.

Sign-off's early check (``signoff run --early``) passes on both placed
databases, with its lock, placement, constrained, exceptions and sdc checks.
The top's SDC times 100,390 endpoints with 23 exceptions.

Not done or not checked
-----------------------

- The partition's setup misses above. Its sign-off was not run on this
  database, so ``bank-09`` remains the last full sign-off of the partition.
- The top's clock tree, setup and hold repair and routing were not run, so the
  top figures use ideal clocks and placement wires and are *estimates*.
- ``make ir-check`` on the new bumps, flat timing and coverage were not run.
- The failing endpoint counts (``sta::endpoint_violation_count``) and the
  counts of standard cells were taken in sessions of their own on each placed
  database, and are not in the flow's reports.

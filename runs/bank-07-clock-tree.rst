bank-07: clock tree and global route
====================================

This run adds ``make bank-cts`` (the tree in ``cts.tcl``, saved as ``cts_tree.odb``, then timing
repair in ``cts_repair.tcl``, saved as ``cts.odb``) and ``make bank-grt``. The bank RTL changed
while the stages were written (8d5ace6 writes input queue entries at a write index, 96924db
registers the write-back patience), so the figures at the end come from a rebuild from
synthesis on 339b39b: 28,636 cells, 5,837 flops, a 146.880 x 98.820 um die and +34.9 ps after
placement. The trials before it ran on the placed database of bank-06.

First tree
----------

The first tree was the tree builder's own, on the 20 clock gates as the RTL has them (ICGx1),
with BUFx12f and BUFx8. Each gate then sat near the root, at 105 ps at SS, and fed its
registers through a tree of its own, so the registers were clocked at 327 ps on average. The
port budgets count from that mean, and the gates' enables come from the ports: the response
queue gates from ``remote_rsp_ready``, the input queue and BI gates from the request line
through the arbiter. Those paths lost 222 ps against the 300 ps budget outside::

    slow   setup WNS   -172.6 ps  TNS    -4720.1 ps  hold WNS    -76.7 ps
    Endpoint: u_remote_response/g_entry[1].u_gate/u_icg
              (rising clock gating-check end-point clocked by clk)

Setup repair ran for 12 minutes on 1,233 endpoints without finishing and was stopped.

Gate groups
-----------

We now copy every gate once for each group of about 16 registers, by halving its registers
along the longer side of their box, and place each copy (ICGx3) at the centre of its group.
The 197 ungated registers get a BUFx4 for each group in the same way. The tree is then built
on ``clk`` alone (``-clk_nets``), so every register sits one cell below it, and the gates are
clocked only that cell ahead of their registers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gate clock at SS (ps)
     - Register mean at SS (ps)
     - Gap (ps)
   * - Builder's own, 20 gates
     - 105
     - 327
     - 222
   * - 570 gates, a tree built below each
     - 195
     - 322
     - 128
   * - 570 gates driving their groups, tree on ``clk`` only
     - 205
     - 281
     - 76

The 20 gates became 570 (ICGx3) and the ungated registers got 16 group buffers, so the tree
has 586 sinks. The copies share their gate's enable, which ``repair_design`` buffers after the
tree. With the gate groups, setup repair on the bank-06 database ended at -4.0 ps, and on the
rebuilt one it met the 15 ps margin on all but 7 endpoints.

SRAM clocks
-----------

The SRAM clock pins are taken off the net before the tree is built and given a buffer each
afterwards. Driven from the same net as the nearest group buffer (BUFx8), the SRAMs were
clocked 75 to 80 ps after the register mean at SS (333 to 340 ps against 259). That made their
50 ps hold time the worst hold path (-51 ps at ``u_sram_check/u_macro/ce_in``) and took 2,550
hold buffers on the bank-06 database. One level higher in the tree and with BUFx12f, they are
clocked at 279 to 288 ps at SS and 164 to 172 ps at FF, 20 to 35 ps after the registers. Their
input paths keep over 300 ps of setup slack, so a further level could still be given.

Clock wires in a new session
----------------------------

``estimate_parasitics`` leaves out the nets of an ideal clock. A repair session that opened
the database with the SDC's ideal clock, estimated the wires and only then read the SDC again
on the built tree saw the clock with no wire at all. It reported +10.1 ps of setup and
inserted 1,251 hold buffers, but in the same session, once the clock wires were estimated,
the result read -13.5 ps of setup and -26.5 ps of hold. Every session after the tree now sets
the clock propagated before the wires are estimated.

Results
-------

Slack comes from ``report_timing.tcl`` in a fresh session for each mode and corner, with
sign-off's SDC for the mode, the clock propagated and the SDC read again on the tree. The
repairs inside the stages load both corners at once, with a 5 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Func setup SS (ps)
     - Func hold SS (ps)
     - Func hold FF (ps)
     - Shift hold SS (ps)
     - Shift hold FF (ps)
     - Hold buffers (share of cell area)
   * - Tree and repair (placement wires)
     - +7.3
     - +13.3
     - +5.0
     - +27.5
     - +5.3
     - 2,057 (3.10%)
   * - Global route and repair (routed estimates)
     - +8.3
     - +14.4
     - +4.9
     - +28.9
     - +5.0
     - 2,331 (3.49%)

After the global route the bank has 32,634 cells and 4,864.5 um2 of cell area without taps,
25.0% of the cells LVT and none SLVT. The global route has no overflow::

    M2              184167         82249           44.66%             0 /  0 /  0
    M3              324779        146615           45.14%             0 /  0 /  0
    M4              302262         65283           21.60%             0 /  0 /  0
    M5              325137         29185            8.98%             0 /  0 /  0
    M6              267570          7395            2.76%             0 /  0 /  0
    Total          1403915        330727           23.56%             0 /  0 /  0

Its wire length is 254,624 um. The global route itself took 23 s, and the pin access before it
6 min 38 s.

The worst paths after the global route:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack (ps)
   * - ``remote_req_line[5]``
     - ``u_bi_gate/u_icg_copy28/ENA``
     - 16
     - +8.3
   * - ``rd_raw_data_q[131]``
     - ``u_local_response/g_entry[1].value_q[256]``
     - 21
     - +9.0

Open
----

- Fast-corner hold in the functional mode reads +4.9 ps in the report session, 0.1 ps under the
  margin that the repair worked to.
- At SS, 106 registers are clocked more than 30 ps from the mean (240 to 308 ps around 259).
  Sign-off's port-register window has not been checked on this database.
- The gate copies add 550 gates to the clock's load. Their power is not measured yet.

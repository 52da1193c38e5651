scan-02: lockup latches at the partition chain inputs
=====================================================

In top-07 the partition chains' scan inputs missed hold in the flow by 1,077.6 ps after the
tree and 574.0 ps after repair. ``scan_clk1`` to ``scan_clk3`` reached no register of the top,
so the shift budgets of those ports counted from the ideal clock edge, while the partitions'
first flops are clocked about 1.1 ns later through the trunk and the partition's own tree.

``flow/ceiba_spm/scan.tcl`` now puts a ``DLLx1`` latch between every partition scan input
pin and its port (``scan_entry_<bank>_<chain>``, output net ``scan_entry_<bank>_<chain>_q``).
Its clock is the partition's clock pin net, at the output of the root gate. The script writes
the 56 latches into ``scan_chains.txt`` and stops if a partition scan input is left without
one. That guard was seen to fail once, on a copy of the script that skipped ``u_bank3``
chain 6::

    Error: scan_skip_one.tcl, 319 u_bank3/scan_in[6] has no entry latch on u_clock_root.g_trunk\[3\].u_gate.gated_clk

We ran the top's scan, placement, tree and repair stages on the current partition views, from
the ``pdn.odb`` and ``synth.v`` of the main build (RTL as at 4d5886d), in
``build/ceiba_spm-v2``. Placement reads -265.7 ps at the slow corner with ideal clocks, against
-245.6 ps for the same netlist without the latches, and -112.6 ps at the fast corner against
+91.4 ps, on the partition scan inputs behind the latches in the functional mode. Routing and
sign-off were not run.

The shift SDC failed on the first tree
--------------------------------------

The first tree run stopped when the stage read its SDC again on the built tree::

    Error: flow.sdc, 2 at_mean_arrival: scan_clk1 reaches every register inverted; use mean_clock_arrival

The root gates take ``test_mode`` on their test enable. With that held at 1, OpenSTA disables
the kit clock gate's unconditional arc from ``CLK`` to ``GCLK`` and keeps only a conditional
falling arc, so the latches, the only registers of ``scan_clk1`` to ``scan_clk3`` at the top,
see falling edges alone. A one-gate netlist shows the same arcs with ``SE`` or ``ENA`` at 1.
The committed shift SDC read on the placed top with the latches fails in the same way, so the
sign-off shift and capture modes would fail too. ``shift.sdc`` now takes the references of
those three clocks with ``test_mode`` free and then sets it again. Every mode's SDC then reads
on the placed top, and the references of ``scan_clk1`` to ``scan_clk3`` are entry latches
(``scan_entry_1_2``, ``scan_entry_5_6`` and ``scan_entry_3_0`` on the tree).

In the sign-off test modes the timer still sees no rising edge at the latches or the
partitions, so the entry paths stay unconstrained there, as the partition pins were before.
They are timed in the flow, where ``test_mode`` is free.

Slack at the entry
------------------

Each figure is the worst of the 56 pins, on the tree database before repair, with the flow's
SDC read as the stage reads it (clocks propagated, placement parasitics). The earlier figures
come from the main build's ``cts_tree.odb``, which has no latches.

.. list-table::
   :header-rows: 1

   * - Pins, scan clocks
     - Hold, slow (ps)
     - Hold, fast (ps)
     - Setup, slow (ps)
     - Setup, fast (ps)
   * - Partition ``scan_in``, no latches
     - -1,077.6
     - -556.9
     - +6,908.7
     - +7,170.1
   * - Latch ``D``
     - -8.0
     - +9.9
     - +1,839.1
     - +2,139.9
   * - Partition ``scan_in``, behind the latches
     - +4,703.3
     - +4,900.2
     - +4,804.4
     - +4,836.9

At the latch, only the input buffer and the wire from the north edge stand against the skew
to the reference latch and the latch's hold time, and the worst is ``scan_entry_2_2``
(-8.0 ps). The tree stage reports a hold WNS of -257.3 ps at the slow corner and -112.2 ps at
the fast, against -1,077.6 ps and -556.9 ps without the latches. The worst hold paths are now
the link unit's synchronizer first stages under ``scan_clk0`` and ``u_remote_port.req_tag``.

On the functional clock (``clk_core``) the latches' hold is -8.3 ps at the slow corner and
-12.5 ps at the fast, against -107.5 ps and -67.1 ps at the partition pins without them. Setup
is worse than before. The 500 ps budget of the scan inputs must now reach the latch before it
closes, at the partition's clock pin rather than at its registers, and the wire from the north
edge to ``u_bank4`` takes 430 ps, so ``scan_entry_4_1`` misses by 123.7 ps at the slow corner.
Without the latches the worst was -64.3 ps at ``u_bank7``. The paths carry no data in that
mode, but the budget stands. ``func.sdc`` read alone gives the same figures within 1.4 ps.

After repair
------------

``cts_repair.tcl`` took 634 s for setup and 120 s for hold, and hold repair again stopped with
``RSZ-0064``. From ``cts.rpt``::

    slow   setup WNS   -491.5 ps  TNS   -83692.2 ps  hold WNS    -67.2 ps
    fast   setup WNS    -23.9 ps  TNS     -151.0 ps  hold WNS    -19.4 ps

There are 63,254 cells (10,083.0 um2), 6,508 of them hold buffers (4.72% of cell area). The
worst hold is ``u_remote_port.req_wdata[230]`` under ``scan_clk0``. The entry latches were not
repaired, and some lost a little to the repair around them.

.. list-table::
   :header-rows: 1

   * - Latch ``D``, after repair
     - Slow (ps)
     - Fast (ps)
   * - Hold, scan clocks
     - -21.3
     - +3.7
   * - Hold, ``clk_core``
     - -29.1
     - -20.4
   * - Setup, ``clk_core``
     - -142.6
     - 0.0

In the functional mode every entry latch is open when its input arrives (the port's 500 ps
budget ends after the falling edge), so its setup slack reads 0 with the time it borrows, and
hold repair adds no delay on a path without setup slack. The entry hold misses therefore
need their own fix, for example hold repair allowed to spend borrowed time on these pins
(``repair_timing -hold -allow_setup_violations``). That was not tried.

Chains
------

``make scan-describe`` traces every partition chain through its entry latch, and now faults a
partition chain that does not enter through a latch on the partition's clock pin net, or a
latch on another phase. On the placed top of this run, 72 chains of 834 to 859 flops with 69
lockup latches and no fault. The damaged copy, with ``scan_entry_1_1`` clocked from
``u_bank2``, fails as it must::

    scan fault: chain 8 enters u_bank1 without a lockup latch on its clock pin
    scan fault: chain 8 changes phase: scan_clk1,scan_clk2

The first shift simulation of the top, on a first trial build, failed to build in Verilator,
since each latch's output net had the latch's own name (``Instance has the same name as
variable``). The nets now end in ``_q``. The shift simulation then passed on every chain in Verilator (989 s
to build), and the run with chain 8 driven on ``scan_clk2`` failed with 1,775 mismatches on
that chain, as it must.

The committed chain descriptions under ``scan/`` were left as generated at top-06, since this
run was made from the main build's netlist and not from this branch's RTL.

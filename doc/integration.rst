Ceiba-SPM integration notes
===========================

Ceiba-SPM is delivered as one hard block, ``ceiba_spm``, which contains its
eight ``spm_bank`` partitions. A die carries 16 slices. The block is placed
at 651.456 x 267.570 um on the routed partition of the merged RTL (top-06),
and its floorplan with the 90 um spine of top-07 is 651.456 x 297.540 um.
The first placement, with a partition of the 5-entry bank, was 673.920 x
275.130 um (top-02). The outline is fixed at RTL freeze. The block uses every layer from M1 to M9, so no die-level route may
cross it. Its behaviour at the pins is specified in the Ceiba-SPM interface
note, and the figures below are the ones the surrounding logic must meet.

Ports by edge
-------------

The pins are placed as ``flow/ceiba_spm/floorplan.tcl`` sets them. On the
west and east edges they use M4 and M6 and lie along the spine, between the
two rows of partitions. On the north and south edges they use M5 and M7 and
lie at the middle channel, between the second and third partition columns.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Signals
     - Clock
     - Pins
   * - west, along the spine
     - flit link (``link_rx_*``, ``link_tx_*``, ``link_up``), ``clk_link``,
       ``rst_link_n``
     - 256-bit flits with valid and credit in each direction
     - ``clk_link``
     - 519
   * - east, along the spine
     - local request and response (``local_req_*``, ``local_rsp_*``)
     - valid/ready request with op, 40-bit address, 256-bit data, 32 byte
       enables and 8-bit tag, and a valid/ready response with data, tag, op
       and status
     - ``clk_core``
     - 610
   * - south, at the middle channel
     - AHB-Lite slave (``ahb_*``), ``clk_ahb``, ``rst_ahb_n``, ``clk_core``,
       ``rst_core_n``
     - 32-bit single transfers and undefined-length bursts
     - ``clk_ahb``
     - 118
   * - north, at the middle channel
     - test (``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``,
       ``scan_in[71:0]``, ``scan_out[71:0]``)
     - scan chains and mode controls
     - scan clocks
     - 150

Note that ``clk_core`` and ``rst_core_n`` enter on the south edge, next to
the clock root at the centre, and not on the east edge with the local port.

Every output comes from a register. The views assume that each input is
driven by a ``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Input and output delay outside the slice
     - Relation
   * - ``clk_core``
     - 1.0 ns
     - 450 ps (local port)
     - asynchronous to the other two
   * - ``clk_link``
     - 1.25 ns
     - 500 ps (flit port)
     - asynchronous to the other two
   * - ``clk_ahb``
     - 4.0 ns
     - 2.0 ns (AHB-Lite)
     - asynchronous to the other two
   * - ``scan_clk0`` to ``scan_clk3``
     - 10 ns
     - 2.5 ns (every port in shift and capture, and 200 ps for the scan ports
       against ``clk_core`` in the functional mode)
     - one clock, rising edges at 0, 2.5, 5.0 and 7.5 ns

The delays are the part of each cycle used outside the slice, at SS (0.63 V,
100 C), with 30 ps of setup and 8 ps of hold uncertainty on every clock.

The resets ``rst_core_n``, ``rst_link_n`` and ``rst_ahb_n`` are active low and
may be asserted asynchronously. Each must be held low for at least 4 cycles
of its own clock while that clock runs, since the slice synchronizes and
applies them synchronously. Each domain may be reset alone, with the effects
given in the interface note. The integrator must not rely on any response to
a request accepted before a core or link reset.

AHB-Lite in reset
   ``ahb_hreadyout`` is low while the slave is in reset, which lasts until
   the second rising edge of ``clk_ahb`` after ``rst_ahb_n`` rises. This
   differs from the usual AHB-Lite rule of a high ``HREADYOUT`` in reset,
   because the slave resets synchronously. The AHB interconnect must accept
   wait states on a transfer that it starts in that time.

Core reset and the link
   Response flits already in the transmit FIFO can still leave on the link for
   a few link cycles after ``rst_core_n`` falls, before ``link_up`` falls. The
   writes that they acknowledge may be lost with the write-combining buffers,
   so a write acknowledge received around a core reset does not prove that
   the data was kept.

Link adapter
------------

``link_up`` (``clk_link`` domain) is high while both sides of the slice's
link unit are out of reset and running. It falls at any core or link reset
and stays low until the reset has ended on both sides and every remote
request admitted before it has finished. Each time it falls it stays low for
at least 32 ``clk_link`` cycles.

The die-to-die adapter must:

- Start with no credits whenever ``link_up`` is low, in both directions.
- When ``link_up`` rises, take the 16 receive credits that the slice returns
  (one per cycle), and return one transmit credit for each entry of its own
  receive buffer, which may hold 1 to 255 flits.
- Send at most one flit per ``clk_link`` cycle, and only while ``link_up`` is
  high and it holds a receive credit of the slice. A flit sent otherwise is
  dropped.
- Return one transmit credit for each flit it has taken out of its receive
  buffer.
- When ``link_up`` falls, stop sending, discard the credits it holds, and
  drop every response it still expects.
- Deliver every flit and credit that it has sent within 16 ``clk_link``
  cycles, so that nothing sent before ``link_up`` fell arrives after it rises
  again.
- Keep tags unique among the outstanding requests of the link.

A receive buffer in the adapter of fewer entries than its own credit loop
(in ``clk_link`` cycles) slows the transmit link below one flit per cycle.
An equal mix of remote reads and writes uses the full transmit link, so that
buffer limits the slice's remote throughput.

Scan
----

The slice has 71 scan chains on ``scan_in[70:0]`` and ``scan_out[70:0]``.
Chains 0 to 55 run through the partitions, seven to a partition (``u_bank0``
on 0 to 6, ``u_bank1`` on 7 to 13, and so on to ``u_bank7`` on 49 to 55), and
chains 56 to 70 through the top's own flops. Every chain holds 924 to 938
flops (top-08). The 13 lockup latches sit on top chains where they pass between the
core, link and AHB clock trees. Each partition chain also passes through an entry latch at
the top, clocked with its partition, just ahead of the partition pin (56 in all, scan-02).
These latches add no shift bit.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - functional
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

- ``test_mode`` and ``scan_en`` are static within a pattern.
- In the test modes every clock of the slice comes from a scan clock. The
  functional clocks are ignored, and the resets must be held high.
- The four scan clocks are one 100 MHz clock in four phases, a quarter
  period apart. The top's chains shift on ``scan_clk0``, and the partitions
  in pairs: ``u_bank0`` and ``u_bank7`` on ``scan_clk0``, ``u_bank1`` and
  ``u_bank6`` on ``scan_clk1``, ``u_bank2`` and ``u_bank5`` on ``scan_clk2``,
  ``u_bank3`` and ``u_bank4`` on ``scan_clk3``. So ``scan_clk0`` carries 29
  chains and each other phase 14.
- The SRAMs are disabled in both test modes, so patterns cover the logic
  around them but not the arrays.

The chain description is in ``scan/ceiba_spm.chains`` and
``scan/spm_bank.chains``, generated from the databases by ``make
scan-describe``. Each gives a summary, a table of chains (ports, phase,
flops, lockup latches and the number of inversions, which sets the parity of
``scan_out``) and every element of every chain in order. The top's file
lists each partition chain as one element and takes its contents from the
partition's file. The committed files come from the placed databases of
the 1ece357 top and its partition (top-14): 71 chains of 924 to 940 flops,
partition chains of 924 and 925, and 68 lockup latches.

Hand-off views
--------------

``make handoff`` copies each level's views into ``build/handoff/`` with a SHA-256 manifest,
and fails on a missing file.

.. list-table::
   :header-rows: 1

   * - View
     - ``ceiba_spm``
     - ``spm_bank``
   * - GDS
     - ``make top-final``; built on the top of 1ece357, which is not signed off (top-14)
     - ``make bank-final``; signed off (bank-10, top-13)
   * - LEF (abstract)
     - ``make top-views``
     - ``make bank-views``
   * - Liberty at SS and FF (and TT for the partition)
     - ``make top-views``
     - ``make bank-views``
   * - Verilog netlist (after scan and routing)
     - ``build/ceiba_spm/final.v``
     - ``build/spm_bank/final.v``
   * - SPEF, one per corner
     - ``make top-views``
     - ``make bank-views``
   * - SDC for func, shift and capture
     - ``constraints/ceiba_spm/``
     - ``constraints/spm_bank/``, with ``interface.sdc`` in every mode
   * - chain and phase description
     - ``scan/ceiba_spm.chains``
     - ``scan/spm_bank.chains``

Each Liberty file is written in a session with one corner loaded, from an SDC without a driving
cell, so that the top's hold is not read optimistically, and with the clock pin at the slew that
the top gives it (85 ps at SS, 40 ps at FF, 60 ps at TT). The model is timed on the extracted
SPEF, read back in the same session: the views of every build up to top-14 were written before
that SPEF was read, without the block's wires, and their clock insertion and every arc through a
pin were optimistic (161.7 against 241.7 ps of insertion at SS). The partition's views beside the
model give its mean register clock arrival (``spm_bank_CORNER.insertion``), which the top's tree
stage balances against. The committed chain descriptions come from the placed databases of the
1ece357 top and its partition. The SRAMs inside are the kit's abstract models, so power and
timing that depend on the arrays are estimates.

Supply
------

The slice has one supply, VDD, and its ground VSS. Supply enters at bumps
on a 50 um array over the slice, with VDD and VSS in a checkerboard centred
on the die. On the die of 651.456 x 297.540 um that is 13 x 5 bumps,
33 for VDD and 32 for VSS. Each 16 um pad feeds the two M9 straps of its net
beneath it at five points each, so the power grid sees 330 VDD and 320 VSS
source points (``signoff/ceiba_spm.bumps.toml``, generated by ``make
top-bumps``, top-06).

The slice's IR limit is 3% per rail from the bump, shared as 2.25% in the top
and 0.75% in each partition, at 1.25 times the power of each peak workload.
The drop in the package and the die's own grid outside the slice is not
included and must be budgeted by the integrator. No IR figure has been
measured yet, since neither level has been routed. The SRAMs alone draw about
112 mW in functional mode (*estimate*, from the kit's abstract figures).

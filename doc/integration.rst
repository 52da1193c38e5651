Ceiba-SPM integration notes
===========================

Ceiba-SPM is delivered as one hard block, ``ceiba_spm``, which contains its
eight ``spm_bank`` partitions. A die carries 16 slices. The block is about
600 x 250 um (*estimate*, fixed at RTL freeze from the placed design) and
uses every layer from M1 to M9, so no die-level route may cross it. Its
behaviour at the pins is specified in the Ceiba-SPM interface note, and the
figures below are the ones the surrounding logic must meet.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Signals
     - Clock
     - Pins
   * - east
     - local request and response (``local_req_*``, ``local_rsp_*``)
     - valid/ready request with op, 40-bit address, 256-bit data, 32 byte
       enables and 8-bit tag, and a valid/ready response with data, tag, op
       and status
     - ``clk_core``
     - 610
   * - west
     - flit link (``link_rx_*``, ``link_tx_*``, ``link_up``)
     - 256-bit flits with valid and credit in each direction
     - ``clk_link``
     - 517
   * - south, at the middle channel
     - AHB-Lite slave (``ahb_*``)
     - 32-bit single transfers and undefined-length bursts
     - ``clk_ahb``
     - 114
   * - north
     - test (``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``,
       ``scan_in``, ``scan_out``)
     - scan chains and mode controls
     - scan clocks
     - 6 + 2 x ``SCAN_CHAINS``

The clock and reset of each functional domain are placed on the edge of its
interface: ``clk_core`` and ``rst_core_n`` on the east edge, ``clk_link`` and
``rst_link_n`` on the west edge, ``clk_ahb`` and ``rst_ahb_n`` on the south
edge.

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
     - not constrained
     - one clock, rising edges at 0, 2.5, 5.0 and 7.5 ns

The delays are the part of each cycle used outside the slice, at SS (0.63 V,
100 C), with 30 ps of setup and 8 ps of hold uncertainty on every clock.

The resets ``rst_core_n``, ``rst_link_n`` and ``rst_ahb_n`` are active low and
may be asserted asynchronously. Each must be held low for at least 4 cycles
of its own clock while that clock runs, since the slice synchronizes and
applies them synchronously. Each domain may be reset alone, with the effects
given in the interface note. The integrator must not rely on any response to
a request accepted before a core or link reset.

Link adapter
------------

The die-to-die adapter must:

- Send at most one flit per ``clk_link`` cycle, and only while it holds a
  receive credit of the slice.
- Start with no credits, take the 16 receive credits that the slice returns
  after ``link_up`` rises, and then one for each ``link_rx_credit`` pulse.
- Return one transmit credit for each entry of its own receive buffer when
  ``link_up`` rises, then one for each flit it has taken out of that buffer.
- Stop sending when ``link_up`` falls, discard the credits it holds, and drop
  every response it still expects.
- Keep tags unique among the outstanding requests of the link.

A receive buffer in the adapter of fewer entries than its own credit loop
(in ``clk_link`` cycles) slows the transmit link below one flit per cycle.
An equal mix of remote reads and writes uses the full transmit link, so that
buffer limits the slice's remote throughput.

Scan
----

- ``test_mode`` high selects the test modes, and ``scan_en`` high selects
  shift. Both are static within a pattern.
- In the test modes every clock of the slice comes from a scan clock. The
  functional clocks are ignored, and the resets must be held high.
- The four scan clocks are one 100 MHz clock in four phases, a quarter
  period apart. Each pair of partitions shifts on its own phase and the top
  on ``scan_clk0``.
- ``SCAN_CHAINS`` chains leave the north edge, each at most 1,000 flops long
  and within 5% of the longest. Their order and phase are given in the chain
  description delivered with the views.
- The SRAMs are disabled in both test modes, so patterns cover the logic
  around them but not the arrays.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``ceiba_spm``
     - ``spm_bank``
   * - GDS
     - yes
     - yes
   * - LEF (abstract)
     - yes
     - yes
   * - Liberty at SS and FF
     - yes
     - yes
   * - Verilog netlist (after scan and routing)
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC for func, shift and capture
     - yes
     - yes
   * - chain and phase description
     - yes
     - included in the top's

The partition's views are needed only to rebuild or time the block flat.
Each Liberty file is written in a session with one corner loaded, from an SDC
without a driving cell, so that the top's hold is not read optimistically.
The views are not built yet. They are produced by the Makefile, as the README
describes, and the SRAMs inside them are the kit's abstract models, so power
and timing that depend on the arrays are estimates.

Supply
------

The slice has one supply, VDD, and its ground VSS. Supply enters at bumps
on a 50 um array over the slice, with VDD and VSS in a checkerboard. Over
600 x 250 um that is 12 x 5 sites, 30 for each rail (*estimate*, fixed with
the die size). Each bump lands on the M9 straps under its pad and feeds them
at several points.

The slice's IR limit is 3% per rail from the bump, shared as 2.25% in the top
and 0.75% in each partition, at 1.25 times the power of each peak workload.
The drop in the package and the die's own grid outside the slice is not
included and must be budgeted by the integrator. The SRAMs alone draw about
112 mW in functional mode (*estimate*, from the kit's abstract figures).

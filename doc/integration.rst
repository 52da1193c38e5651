Ceiba-SPM integration notes
===========================

Ceiba-SPM is delivered as one hard block, ``ceiba_spm``, which contains its
eight ``spm_bank`` partitions. A die carries 16 slices. What the block does at
its pins is given in the Ceiba-SPM interface note, and what the surrounding
die must provide is given here.

The notes follow revision 1 of the specification (partition inputs landing at
their pins, one reset register per partition, the merged response bus).
The partition of revision 1 is signed off (bank-13). The top of revision 1
has a final database, GDS and views built by ``make`` on 712d63e (top-20), but
misses setup and leaves 417 router violations after its ECO, so it is not
signed off and its views are not released. Where a figure of the release is not
known yet we say so and give the latest run. The released figures are those
of the release's ``make signoff`` run.

Outline
-------

The top's floorplan stage derives the die from the partition's abstract, so
the outline follows the partition. On the partition of revision 1
(151.200 x 102.060 um) it gives a die of 672.192 x 305.100 um (205,086 um2),
with its origin at (0, 0) in the lower left corner (top-16). The core is inset
by 1.08 um on every side for the pins and taps. The die of the frozen RTL was
670.464 x 304.020 um (top-08), so the outline has changed with the revision
and is fixed again only by the release.

The partitions sit in two rows of four around an east-west spine, with
11.664 um channels between them. The placement below is what
``flow/ceiba_spm/floorplan.tcl`` computes for that partition. It was printed by
the floorplan stage of top-16 for the die and the spine, and the partition
origins are taken from the same sums.

.. list-table::
   :header-rows: 1

   * - Row
     - Instances, west to east
     - Orientation
     - Lower edge y (um)
   * - north
     - ``u_bank0`` to ``u_bank3``
     - R0
     - 197.640
   * - south
     - ``u_bank4`` to ``u_bank7``
     - MX
     - 5.400

The columns start at x = 20.304, 183.168, 346.032 and 508.896 um (a pitch of
162.864 um), and the spine lies between y = 107.460 and 197.640 um (90.180 um).
Both rows turn their pin edge to the spine.

The top routes signals on M1 to M7 and carries its power mesh on M8 and M9
over the whole outline. The abstract is written with
``write_abstract_lef -bloat_occupied_layers``, so every layer that the block
uses is reported as blocked over its outline. We have not read a LEF written
from a routed top of revision 1, since none exists yet.

Pins by edge
------------

The pins are placed by ``place_pins`` within the regions that
``flow/ceiba_spm/floorplan.tcl`` sets. The west and east pins use M4 and M6 and
lie along the spine (y = 107.460 to 197.640 um). The north and south pins use
M5 and M7 and lie at the middle channel, between the second and third
partition columns (x = 334.368 to 346.032 um). The position of each pin within
its region is chosen by the tool and is known only from the release's
floorplan database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Pins
   * - west
     - ``link_rx_*``, ``link_tx_*``, ``link_up``, ``clk_link``, ``rst_link_n``
     - ``clk_link``
     - 519
   * - east
     - ``local_req_*``, ``local_rsp_*``
     - ``clk_core``
     - 610
   * - south
     - ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``, ``clk_core``, ``rst_core_n``
     - ``clk_ahb``
     - 118
   * - north
     - ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``,
       ``scan_in[71:0]``, ``scan_out[71:0]``
     - scan clocks
     - 150

The 1,397 pins are counted from the port list of ``rtl/top/ceiba_spm.sv``.
Note that ``clk_core`` and ``rst_core_n`` enter on the south edge next to the
clock root at the centre, and not on the east edge with the local port.

Every output comes from a register, except ``local_req_ready``, which is a
register ANDed with the synchronized core reset and the shadow reload hold.

Supply
------

The slice has one supply, VDD, and its ground VSS. Supply enters at bumps on a
50 um array centred on the die, with VDD and VSS in a checkerboard. On the die
of 672.192 x 305.100 um that is 13 columns by 6 rows, 39 bumps for VDD and 39
for VSS, with the first bump (VDD) at (36.096, 27.550) um. Each 16 um pad
feeds the two M9 straps of its net beneath it at five points each, so the
power grid sees 390 VDD and 390 VSS source points. The points are listed in
``signoff/ceiba_spm.bumps.toml``, which the bumps stage wrote for this die
(top-16), and ``make top-bumps`` writes it again whenever the die or the M9
straps change.

The top's grid has M1 and M2 rails, M5 and M6 straps where the top has cells,
M7 straps of 0.544 um at a 5.4 um pitch that land on the partitions' M6 supply
pins, and an M8 and M9 mesh of 2.0 um straps that alternate VDD and VSS every
4 um (``flow/ceiba_spm/pdn.tcl``).

The specification's IR limit is 3% per rail from the bump at 1.25 times the
power of each peak workload, shared as 2.25% in the top and 0.75% in each
partition. The drop in the package and in the die's grid outside the slice is
not included and must be budgeted by the integrator. On revision 1, with
extracted wires at both levels (the partition's signed-off final database and
the top's routed database before its ECO), the slice drops 2.483% on VDD and
2.381% on VSS in functional mode and 0.726% and 0.679% in shift (``make
ir-check``, power-04). The partition's part is 0.498% and 0.524%. The SRAMs alone draw
about 112 mW in functional mode (*estimate*, from the figures that the
specification assigns to the kit's abstract SRAMs).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Rising edges
     - Modes
     - Relation
   * - ``clk_core``
     - 1.0 ns
     - 0
     - functional
     - asynchronous to ``clk_link`` and ``clk_ahb``
   * - ``clk_link``
     - 1.25 ns
     - 0
     - functional
     - asynchronous to ``clk_core`` and ``clk_ahb``
   * - ``clk_ahb``
     - 4.0 ns
     - 0
     - functional
     - asynchronous to ``clk_core`` and ``clk_link``
   * - ``scan_clk0`` to ``scan_clk3``
     - 10 ns
     - 0, 2.5, 5.0 and 7.5 ns, 50% duty each
     - shift and capture
     - one clock in four phases

The functional clocks run at their nominal periods, at any phase to each
other. Every clock has 30 ps of setup and 8 ps of hold uncertainty, and the
SDC derates cells and wires by 5% early and late. Every crossing between the
functional clocks passes a two-flop synchronizer or carries data held stable
while its qualifier crosses, and each crossing is bounded by
``set_max_delay -ignore_clock_latency`` at the faster clock's period, with no
hold check. In the test modes the clock muxes of the clock root replace every
functional clock by a scan clock, so the functional clocks are ignored there.

Resets
------

``rst_core_n``, ``rst_link_n`` and ``rst_ahb_n`` are active low and may be
asserted and released asynchronously. Each enters a two-flop synchronizer in
its own domain, and every flop resets synchronously, because the kit's scan
flop has no reset pin. A reset must therefore be held low for at least 4
cycles of its own clock while that clock runs. The pins are bounded by
``set_max_delay`` at one period of their own clock in functional mode and at
10 ns in the test modes, with no hold check.

Each partition takes the core reset from a register of its own at the top
(``bank_reset_q[b]``), placed beside it, and registers ``rst_n`` again at its
pin before its own reset tree. A partition therefore enters and leaves reset
two edges after the rest of the core domain. The root gate of each partition
passes every edge from the top's second edge in reset until the partition has
had three edges out of reset (a reset tail of 4 cycles), so every partition
sees its reset on a running clock.

.. list-table::
   :header-rows: 1

   * - Core reset, counted in ``clk_core`` edges from the pin
     - Top's core logic
     - Each partition
   * - first edge in reset after ``rst_core_n`` falls
     - 3rd
     - 5th
   * - first edge out of reset after ``rst_core_n`` rises
     - 3rd
     - 5th
   * - earliest local request handshake after ``rst_core_n`` rises
     - 5th
     -

No port shows the two extra edges of the partitions. ``local_req_ready`` stays
low until the shadow reload has ended, which cannot happen before the
partitions' last edge in reset, and the link waits for ``link_up``, which rises
only after the reload.

What a reset of one domain alone does at the ports is given in the interface
note. In short:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports
   * - ``rst_core_n``
     - ``local_req_ready`` and ``local_rsp_valid`` fall, and AHB accesses to
       core-owned registers end with ``ERROR``. ``link_up`` falls by the fourth
       rising edge of ``clk_link`` after the third rising edge of ``clk_core``
       after ``rst_core_n`` falls, and no flit or credit leaves once it has
       fallen. Responses to requests accepted before the reset are not sent,
       except that flits already in the transmit FIFO can still leave on the
       link before ``link_up`` falls. The writes that they acknowledge can be
       lost with the write-combining buffers.
   * - ``rst_link_n``
     - ``link_up``, ``link_rx_credit`` and ``link_tx_valid`` fall. Local traffic
       and AHB go on. ``link_up`` returns only when both sides of the link unit
       are out of reset and every remote request admitted before the reset has
       finished, with its response discarded.
   * - ``rst_ahb_n``
     - ``ahb_hreadyout`` is low from the third rising edge of ``clk_ahb`` after
       the pin falls to the third rising edge after it rises. The AHB registers
       return to their reset values (``BASE`` and every window 0), and the
       registers marked core keep their values. No local or remote request is
       admitted until the core shadows have been reloaded. ``link_up`` stays
       high.

Once in reset, the slave takes no address phase before the third rising edge
of ``clk_ahb`` after ``rst_ahb_n`` rises, so the AHB interconnect must start no
transfer to the slice with ``ahb_hready`` high before that edge. A transfer that waits on
the slice's low ``ahb_hreadyout`` is extended by wait states and done. This
differs from the usual AHB-Lite rule of a high ``HREADYOUT`` in reset.

Port budgets of the slice
-------------------------

The views and the sign-off SDC assume the following share of each cycle
outside the slice, at SS (0.63 V, 100 C). Every delay is taken against the
mean clock arrival at the slice's own registers of that clock, every input is
driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. Every minimum
delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input and output delay, maximum
   * - ``local_*``
     - functional
     - ``clk_core``
     - 450 ps
   * - ``link_*``
     - functional
     - ``clk_link``
     - 500 ps
   * - ``ahb_*``
     - functional
     - ``clk_ahb``
     - 2.0 ns
   * - ``scan_in*``, ``scan_out*``
     - functional
     - ``clk_core``
     - 200 ps
   * - ``local_*``, ``link_*``, ``ahb_*``
     - shift and capture
     - ``scan_clk0``
     - 2.5 ns
   * - ``scan_in[i]``, ``scan_out[i]``
     - shift and capture
     - the phase of chain ``i``
     - 2.5 ns

In the test modes, ``test_mode`` and ``scan_en`` are bounded to one scan
period with no hold check, and the case values sit on the clock muxes and
the scan flops' ``SE`` pins, so that every register stays clocked. The scan ports get 200 ps in functional mode
although they carry nothing there, because the test pins lie up to 430 um
from a partition's entry latch.

Link adapter
------------

``link_up`` (``clk_link`` domain) is high while both sides of the slice's link
unit are out of reset and running. It falls at any core or link reset and
stays low until the reset has ended on both sides and every remote request
admitted before it has finished. Each time it falls it stays low for at least
32 ``clk_link`` cycles.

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

An equal mix of remote reads and writes uses the full transmit link, so a
receive buffer in the adapter that is smaller than its own credit loop (in
``clk_link`` cycles) limits the slice's remote throughput.

Scan
----

The slice has 72 scan chains on ``scan_in[71:0]`` and ``scan_out[71:0]``.
Chains 0 to 55 run through the partitions, seven to a partition (``u_bank0``
on 0 to 6, ``u_bank1`` on 7 to 13, and so on to ``u_bank7`` on 49 to 55), and
chains 56 to 71 through the top's own flops.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - functional clocks
   * - shift
     - 1
     - 1
     - top on ``scan_clk0``, partitions by phase
   * - capture
     - 1
     - 0
     - as in shift

The four scan clocks are one 100 MHz clock in four phases. The top's chains
and ``u_bank0`` and ``u_bank7`` run on ``scan_clk0``, ``u_bank1`` and
``u_bank6`` on ``scan_clk1``, ``u_bank2`` and ``u_bank5`` on ``scan_clk2``, and
``u_bank3`` and ``u_bank4`` on ``scan_clk3``. So ``scan_clk0`` carries 29 chains
and each other phase 14, and each phase draws shift current from one partition
in each row.

A tester drives the slice as follows:

- ``test_mode`` is held at 1 for the whole test.
- ``scan_en`` is 1 while shifting and 0 for capture. It is bounded to one
  scan period with no hold check, so it must only change while the scan
  clocks are stopped.
- Each ``scan_in[i]`` is driven and each ``scan_out[i]`` is strobed against
  the rising edge of chain ``i``'s phase, within the 2.5 ns of each period that
  the SDC leaves outside the slice. The functional ports are driven and
  strobed against ``scan_clk0``.
- In shift every flop takes its scan input, so the reset pins have no effect.
  In capture they are ordinary inputs, sampled by the first flop of their
  synchronizers on ``scan_clk0``. The shift simulation holds them high and the
  functional clocks low.
- The SRAMs are disabled in both test modes, so patterns cover the logic
  around them but not the arrays.

The chain description is in ``scan/ceiba_spm.chains`` and
``scan/spm_bank.chains``, generated from the final databases by ``make
scan-describe``. Each gives a summary, a table of chains (ports, phase, flops,
lockup latches and the number of inversions, which sets the parity of
``scan_out``) and every element of every chain in order. The top's file lists
each partition chain as one element and takes its contents from the
partition's file. Every partition chain enters through a lockup latch at the
top (``scan_entry_*``), clocked with its partition, which adds no shift bit.

The released files were written in the ``make signoff`` run of release 1.0
from the final databases (the top of 712d63e and the partition of bank-13):
71 chains of 939 to 946 flops, 66,820 flops in all (14,188 at the top), and
69 lockup latches (56 entry latches and 13 on the six top chains that cross
between the core, link and AHB clock trees). ``make scan-shift`` passed on
them in the same run: every chain of the partition and of the top with its
eight partition netlists returned both patterns after its length, and both
damaged cases failed.

The sign-off test modes clock the entry latches and the partitions on
``scan_clk1`` to ``scan_clk3``, so the entry paths are signed off with the
rest of shift and capture.

Hand-off views
--------------

``make handoff`` copies each level's views into
``build/handoff/ceiba_spm/`` and ``build/handoff/spm_bank/``, writes each
mode's SDC, records the commit in a file named ``commit``, and writes a
``manifest.sha256`` in each folder with the SHA-256 sum of every other file
there. It builds no view, and it fails when any view is missing.

.. list-table::
   :header-rows: 1

   * - View
     - ``ceiba_spm``
     - ``spm_bank``
   * - GDS
     - ``ceiba_spm.gds``
     - ``spm_bank.gds``
   * - netlist after scan and routing
     - ``ceiba_spm.v``
     - ``spm_bank.v``
   * - abstract
     - ``ceiba_spm.lef``
     - ``spm_bank.lef``
   * - timing model
     - ``ceiba_spm_slow.lib``, ``ceiba_spm_fast.lib``, ``ceiba_spm_typical.lib``
     - ``spm_bank_slow.lib``, ``spm_bank_fast.lib``, ``spm_bank_typical.lib``
   * - extracted parasitics
     - ``ceiba_spm_slow.spef``, ``ceiba_spm_fast.spef``, ``ceiba_spm_typical.spef``
     - ``spm_bank_slow.spef``, ``spm_bank_fast.spef``, ``spm_bank_typical.spef``
   * - constraints
     - ``ceiba_spm_func.sdc``, ``ceiba_spm_shift.sdc``, ``ceiba_spm_capture.sdc``
     - the same three modes, with ``interface.sdc`` in each
   * - mean register clock arrival
     - none
     - ``spm_bank_slow.insertion``, ``spm_bank_fast.insertion``,
       ``spm_bank_typical.insertion``
   * - chain and phase description
     - ``ceiba_spm.chains``
     - ``spm_bank.chains``

The corners are those of the kit's libraries: slow is SS (0.63 V, 100 C),
fast is FF (0.77 V, 0 C) and typical is TT (0.70 V, 25 C). The top's power
check also reads the partition's typical view.

Each timing model is written from the routed and filled database in an
OpenROAD session of its own with one corner loaded, since with both corners
loaded the fast model takes the slow clock-to-output. The session extracts the
wires, writes the SPEF and reads it back before it writes the model, so every
arc carries the block's own extracted wires. The clocks are propagated
through the built trees, so every arc includes the clock insertion. The models
are written from an SDC of clocks alone, with no driving cell and no case
analysis, so that the scan arcs stay in them. The partition's session sets
the slew at its clock pin to what the top's root gate gives it (85 ps at SS,
40 ps at FF, 60 ps at TT), and writes the mean register clock arrival beside
its model (``spm_bank_CORNER.insertion``). The top's session sets no slew at
its clock ports.

Each SDC is the mode's constraints as sign-off reads them, written back by
OpenSTA (``write_sdc``) in a session on the level's final database at the slow
corner, with the clocks propagated through the built trees and the extracted
wires read. The port budgets then name the register clock pin whose arrival
they count from (``-reference_pin``), the case analysis and derates of the mode
are written out, and the file needs nothing beyond the level's netlist.

The hand-off of release 1.0 was made by ``make handoff`` in the release's
``make signoff`` run at b6f49d1 (release-1.0), from the partition of bank-13,
which is signed off, and the top of 712d63e, which is not. The partition's
mean register clock arrival is 245.54 ps at SS, 130.27 ps at FF and
172.60 ps at TT. In that hand-off the top has views at slow and fast only;
its typical view is written by the views stage from 864fdb2 on.

What the views leave out
------------------------

- The SRAMs are the kit's abstract models, whose Liberty has a typical view
  only, and the same SRAM Liberty is read at every corner. The partition's
  ``interface.sdc`` derates the SRAM arcs by 10% instead of 5%. Timing and
  power that depend on the arrays are therefore estimates.
- The timing models carry no exceptions. The crossings between the
  asynchronous clocks, the reset bounds, the case analysis of each mode and
  the port budgets are in the SDC files only.
- The SDC files time the block in its own database. Their port budgets count
  from a register clock pin inside the block, chosen at the slow corner as
  the one nearest the mean arrival, so at the die level they hold only with
  the block's own netlist and parasitics.
- The hand-off holds no insertion figure for the top.
- The IR limit covers the slice from its bumps only (see *Supply*).

We take the accuracy of the partition's timing model as the largest
difference in slack between the flat slice and the slice timed through the
model. ``make flat-timing`` measures it in the functional mode. It takes the 20
worst setup endpoints at SS and the 20 worst hold endpoints at FF whose path
crosses a partition pin in the flat session, and times the same path again in
one session per corner with each copy read as ``spm_bank_CORNER.lib``, the
top's ``final.v`` and SPEF and the same SDC, as the top's sign-off reads them.
The partitions' ``scan_in`` pins are left out, because the SDC cuts the core
clock into them and the flat session cannot apply that cut at a hierarchical
pin. The figures below are from flat timing on 712d63e's final top, make
flat-timing at d7b5b2e, with the partition's final database.

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Paths
     - Views minus flat (ps)
     - Largest difference
   * - SS setup
     - 20
     - +25.4 to +46.8
     - +46.8 ps, ``u_remote_xq.bus_wdata[23]`` into
       ``u_bank3/remote_req_wdata[23]`` (flat -98.7, views -51.9)
   * - FF hold
     - 20
     - +7.8 to +55.4
     - +55.4 ps, ``u_bank1/remote_rsp_rdata[121]`` into
       ``u_remote_xr.g_slot[2].value_q[131]`` (flat +6.3, views +61.7)

The model is optimistic on all 40 paths, so the accuracy is 47 ps for setup at
SS and 55 ps for hold at FF, both in the optimistic direction. A top that meets
timing through the views by less than these margins can still fail flat. Two
hold paths from ``u_bank1``'s remote response into ``u_remote_xr`` fail flat
by 2.4 and 1.9 ps and pass through the views by about 50 ps. On the worst setup
path, the model's setup check at ``u_bank3/remote_req_wdata[23]`` adds 77.4 ps
to the required time at the pin, where the clock and data inside the copy add
30.7 ps in the flat netlist. The cause of that difference has not been found
yet. Most setup paths differ by 25 to 30 ps, and the hold paths by 30 to 55 ps
when they leave a response register and by under 10 ps on ``rst_n``,
``home_epoch`` and ``remote_req_credit``.

Port budgets of the partition
-----------------------------

A partition is placed only inside the slice, but its views go with the
hand-off, and its sign-off takes the following share of each 1.0 ns cycle as
the top's side of every spine crossing. The figures are those of
``constraints/spm_bank/interface.sdc`` and the ``[[timing.port]]`` tables of
``signoff/spm_bank.toml``, which agree. The same figures hold in shift and
capture against the partition's 10 ns clock. Every minimum is 0, because the
top balances its spine registers to the partitions' clock insertion.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share (ps)
     - Left to the bank after 30 ps uncertainty (ps)
     - Bank's own path
   * - ``P_req_*`` inputs, ``P_rsp_ready``, ``home_*`` inputs, ``rst_n``
     - 600
     - 370
     - pin to its landing register, or to the landing register's clock gates
       for ``P_req_valid``
   * - ``P_req_credit``, ``P_rsp_valid``, ``home_*`` outputs
     - 650
     - 320
     - register to pin
   * - ``P_rsp_op``, ``P_rsp_rdata``, ``P_rsp_tag``, ``P_rsp_status``
     - 680
     - 290
     - grant register copy, the AND gates and the pin
   * - ``test_mode``, ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - 300
     - 670
     - exempt from the landing rule

``P`` stands for ``local`` and ``remote``. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 5 fF. The partition's own cells
and wires are derated by 5% early and late.

The top's shares were set from the paths of the top of b385057 at global route
(top-14), so they are *estimates* until a top of revision 1 is routed. They
are not met yet on either side. The routed partition of revision 1 needed
about 285 ps on its response outputs, 15.3 ps over the 270 ps that the earlier
700 ps budget left, and its ECO made that -89.8 ps (bank-11). It has not been
rebuilt with the 680 ps budget. On the top side, the trial of top-16 reads
-218.6 ps at global route on XQ's buses into the partitions at the far ends of
the spine (``u_local_xq.bus_be[11]`` into ``u_bank4/local_req_be[11]``).

A partition has one reset and one clock. While its landed reset is low, its
outputs read as follows, and the landing flags, the grant copies, the landed
drain valid and the landed injection inputs are held at 0, so a request,
grant, drain or injection sent during the reset is never taken after it.

.. list-table::
   :header-rows: 1

   * - Output
     - In reset
   * - ``P_req_credit``, ``P_rsp_valid``, ``home_epoch_valid``, ``home_ecc_*``,
       ``home_inject_done``
     - 0
   * - ``P_rsp_op``, ``P_rsp_rdata``, ``P_rsp_tag``, ``P_rsp_status``
     - 0 (no grant)
   * - ``home_epoch``, ``home_poison_line``
     - 0
   * - ``home_wcb_empty``, ``home_busy``
     - 1

``rst_n`` is registered at the pin, so the outputs take these values at the
edge after the one that first samples ``rst_n`` low. The partition needs a
running clock for that, which the top's root gate provides.

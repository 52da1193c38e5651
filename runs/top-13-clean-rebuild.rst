top-13: both levels rebuilt from a clean build folder, with LO's gates and the split groups
===========================================================================================

The build cache of the earlier passes was lost, so both levels were built again from an empty
``build/`` by ``make``, the partition first (``make bank-final bank-views``) and the top from
its views. Two changes went in ahead of the top: LO's clock gates without ``local_rsp_ready``
(f2b15ba), the worst path after the tree in top-10, and clock gate groups that are also split
by their width (a381031), for the clock slew of top-11. A trial top on early partition views
judged both before the top that counts was built.

The partition
-------------

``make bank-final bank-views`` took the partition from synthesis to its views in about two
hours on four threads. The partition's inputs have not changed since the sign-off of bank-10,
and the rebuilt partition matches it::

    route.log   Total wire length = 204894 um.      bank-10 record: wire_length_um 204895
    synth_stat  31033 cells (five of them SRAMs)    bank-10 record: synth_cells 31028

LO's clock gates
----------------

In top-10 the worst path after the tree and repair ran from the ``local_rsp_ready`` port into
the clock gate of LO's skid register (-171.9 ps). That port arrives 450 ps into the cycle, and
a clock gate is clocked ahead of the registers that it drives. From f2b15ba the head register's
gate opens whenever a response is taken or the skid is full, the register holds through its own
enable while the port is stalled, and the skid register takes every accepted response. The
bench passed (21 of 21) and ``make xcheck`` passed. On the merged bench of 6d1cb09 the top's
mutants are 26 of 30 and 16 of 20 in control, with the same survivors as before
(``signoff run --only lock,design,bench,mutants -j 4`` at b47d9c5, 898 s).

Gate groups split by width
--------------------------

Each clock gate copy drives its group of registers from beside it. In top-11 a group could
spread over 147 um, and 3,240 register clock pins had more than 60 ps of slew at TT. From
a381031 a group is halved while its box is more than 20 um across (half perimeter), as well as
while it has more than 16 registers. The tree stage's log on the trial::

    clk_core: 40 clock gates, 1226 copies added, 818 ungated sinks in 82 groups
    clk_link: 18 clock gates, 795 copies added, 74 ungated sinks in 11 groups
    clk_ahb: 2 clock gates, 12 copies added, 67 ungated sinks in 12 groups

That is 2,033 gate copies, against 982 gates in all on the top of top-11.

Trial on early partition views
------------------------------

The trial (``build/ceiba_spm-t``) took the partition's views from its clock tree database, with
wires estimated from placement, so that the top could start while the partition was routed.
Its figures show the trend only, since the top that counts reads the routed partition's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - placed
     - -0.1 / -0.1
     - +37.9 / +11.2
     -
   * - tree, before repair
     - -305.2 / -118,971.2
     - -236.2 / -113.7
     - balance: -488.1, -143.5, then +16.5 ps
   * - tree, after repair
     - -242.3 / -59,300.5
     - -86.7 / -81.9
     - 7,615 hold buffers, 5.14% of cell area
   * - global route
     -
     -
     - 844 overflowing gcells after 2,471 s

After repair every failing path runs from XQ's buses or the core reset register into a
partition's pins, at the far partitions first (-242.3 ps at ``u_bank3/remote_req_op[0]``,
-226.1 ps at ``u_bank2/rst_n``). The congestion report puts 229 of its 360 markers at
y = 100 to 110 um, the south row's pin edge facing the spine, and most of them at x = 290 to
300 um and 330 to 350 um, over the pin edge of ``u_bank5`` and the channel between ``u_bank5``
and ``u_bank6``.

The top
-------

``make top-place`` and the later stages at 1ece357 built the top from the routed partition's
views (``build/ceiba_spm``). Placed, with ideal clocks, 5% derates and 30 ps of uncertainty::

    slow   setup WNS      0.2 ps  TNS        0.0 ps  hold WNS     38.6 ps
    fast   setup WNS     90.8 ps  TNS        0.0 ps  hold WNS     16.9 ps

CI (``.ci/run``) passed in a clean clone of 1ece357 with an empty HOME: 7 steps, 0 failed,
32 minutes, beside the top's tree stage and the partition's sign-off on the same machine.

The partition's sign-off on the rebuild
---------------------------------------

``make signoff-spm_bank`` (``-j 4 --record``) on the rebuilt partition, started at a381031, whose
partition inputs are those of bank-10::

    SIGNOFF PASS spm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It took 4,616 s. Setup +7.7 ps and hold +4.3 ps are those of bank-10. Of the 19 recorded
figures only the power changed, from 19.2734 to 19.2731 mW, since the bench's workload run
now holds the cases of 37bbf92 and 6d1cb09.

After the tree and repair (``cts.rpt``, ``cts_paths.rpt``, ``cts_cells.rpt``)::

    slow   setup WNS   -150.7 ps  TNS   -21066.5 ps  hold WNS   -111.0 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS   -146.1 ps
    -150.7   4  u_remote_xq.bus_line[3]$_DFF_P_/QN   u_bank3/remote_req_line[3]
    hold buffers 7001, area 510.4 um2 (4.77% of cell area)

The core balance took three pad chains (-295.2, -109.7, then -14.8 ps from the partitions'
registers). Setup is 21.2 ps better than the trial of top-10 (-171.9 ps), and LO's gates are
off the list: every failing path runs from XQ's buses into the far partitions. Hold repair
stopped at the partition entry latches (``scan_entry_0_2/D``, -146.1 ps at FF, RSZ-0064), as
in top-10, and repaired every other endpoint.

The global route (``grt_overflow.rpt``, 2,175 s) handed 525 overflowing gcells to the detailed
router::

    M2   1786291   607313   34.00%   2 / 0 / 323
    M4   2234070   880655   39.42%   2 / 0 /  90
    Total                   26.98%   6 / 8 / 525

Of the congestion report's overflow, 261 gcells belong to a single net, ``net23109``, between
two placement repair buffers in the channels either side of ``u_bank2`` (x = 342.5 and
503.3 um, y = 240 um), routed straight across the partition, where no horizontal layer is
free. The rest lies in the spine (166) and at the south row's pin edge (93). At global route
the slack reads -175.6 ps at SS (``local_req_wdata[215]`` into LI's head register, then XQ's
bus into ``u_bank3``) and hold -162.2 ps at FF, with no repair after the tree.

The entry latch hold miss
-------------------------

``report_checks -path_delay min -to scan_entry_0_2/D`` on the tree stage's database, at FF in
the functional clock::

    0.00  520.72 v input external delay      (the mean arrival of clk_core's port registers)
          566.38   data arrival time           (scan_in[2], then input664)
    u_clock_root.g_trunk[0].u_gate.u_icg/GCLK  565.25
    scan_entry_0_2/CLK                         674.85
          688.81   data required time
         -122.43   slack (VIOLATED)

The same path in the shift clock ``scan_clk0`` misses by 146.1 ps. Each entry latch hangs on
its partition's clock pin net, at the end of the trunk and behind the root gate, and is
clocked about 150 ps after the mean arrival from which the scan port's hold budget counts.
Repair adds nothing at a latch that borrows (RSZ-0064).

The latch is reached 110 ps after its root gate's output, through the gate and two buffers
that repair put on the partition's clock net. The trunk itself scales apart from the core
registers between the corners (``cts_clock.rpt``). At FF the root gate's clock pin is reached
about when the core registers are (541 ps on this path, against 521 ps at the register that
gives the mean, and a mean of 558.8 ps), while at SS the partition pins are reached 137 to
160 ps before the core registers' mean (942.0 to 964.9 against 1,102.4 ps), as the tree stage
balances at SS alone. The trunks are long BUFx12f runs, mostly wire, and the core balance is a
chain of BUFx4 pads, mostly cell delay. A latch on its trunk is therefore late at FF, which is
the hold miss, and early at SS, which is the port skew of top-11. Balancing with delay of the
same kind on both sides, and keeping repair buffers off the partition clock nets, are the next
closure items for the tree stage.

One trial moved the 56 entry latches from the partition clock nets onto the trunks' last nets,
ahead of the root gates, in a copy of the tree stage run on the same placed database
(``build/ceiba_spm-l``, not part of the flow). It did not cure the miss::

    slow   setup WNS   -146.0 ps  TNS   -22290.0 ps  hold WNS   -124.4 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS   -105.1 ps
    final hold repair   -123.806 ps at scan_entry_3_0/D, 7,344 hold buffers

``report_checks -path_delay min -to scan_entry_3_0/D`` on that database shows that the
functional hold into the latches is met (+64.3 ps at FF, +221.8 ps at SS), and that what is
left is in the shift clock: its scan port's budget counts from a mean arrival of
``scan_clk3`` at 332 ps at FF (7,832.2 ps against the edge at 7,500), while the latch is
clocked at 474 ps (-105.1 ps at FF, -124.4 ps at SS). Read again with the shift mode's own SDC
(``constraints/ceiba_spm/shift.sdc``, placement parasitics, clocks propagated), the worst entry
latch hold is the same, -105.1 ps at FF and -124.4 ps at SS at ``scan_entry_3_0/D``. In that
mode ``all_registers -clock scan_clk3`` returns only the two partitions it clocks (``u_bank3``,
``u_bank4``) and their 14 entry latches, and ``mean_clock_arrival`` reads 415.3 ps at FF and
667.5 ps at SS. How the two partitions enter that mean, and so why the port's reference lies
ahead of the latches, was not worked out, and the change stays out of the flow.

Detailed route
--------------

``make top-route`` started at 14:50 on eight threads and ended after 10,599 s with two
violations (``route.rpt``: ``router violations 2``). From ``route.log``::

    iteration    0       1      2     3    4    5    6    7    8   later
    violations   24,535  3,355  2,097 131  88   80   80   17   17  2
    elapsed      55 min  61 min 22 min 9 min 1 to 6 min each

The first two iterations took about an hour each, and the route then converged where that of
top-12 had not. The two violations left are the net of the global route, ``net23109``, which
the router laid across ``u_bank2`` on M6 (``route_drc.rpt``)::

    violation type: Short
      srcs: net:net23109 net:VSS
      bbox = (346.2480, 241.7920) - (494.8560, 241.8240) on Layer M6
    violation type: Short
      srcs: net:net23109 inst:u_bank2

The route has 812,820 vias. ``make top-final`` then filled the top and wrote its GDS
(17:48 to 17:52), and ``runs/ceiba_spm.png`` is this top (``make top-picture``), where the
net shows as the line across ``u_bank2``'s upper half.

Checks on the routed top
------------------------

``make top-check`` on its final database passed (14 passed, 0 failed: outline, partitions,
orientation, rows, channels of 11.664 um, keep-outs, pin sides and layers, supply layers,
nothing above M7, 14,091 scan flops and no plain flop). ``make cell-mix`` passed: 66,259
standard cells, no SLVT, hold buffers 4.77% of cell area.

Sign-off checks run on it, each with ``--only`` and an ``--out`` of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only lock,size,structure,placement,macros,grid -j 4``
     - all six PASS (grid 7 of 7 at 871 s, macros 7 of 7 at 888 s)
   * - ``--only equiv,rtl,crossings -j 3 --record``
     - equiv PASS (6 of 6, 169 s), rtl PASS (6 of 6, 330 s); crossings passed every item but
       one, which asks for the pending row ``ceiba_spm:crossings`` to go, since nothing fails
       under it any more; the row is removed. Record OPEN, as these checks give no figure
   * - ``--only corners,parasitics,slack,clocks,electrical -j 6 --record``
     - had not reported when this record was written

``make idle-power`` on this top and the rebuilt partition passed: worst partition copy
``u_bank6`` idle 3.69% of busy, slice idle 13.25% of busy (9.474 against 71.491 mW; the top's
own cells 7.853 against 27.202 mW), at most 15%. On the 3c91adf top the slice read 10.15%; the
split gate groups add about 1,000 clock gate copies, which was not separated from the other
changes. Flat timing and static IR were started on this top and had not reported when this
record was last written.

Channels without rows, a trial at placement
-------------------------------------------

The floorplan keeps rows in the 12 um channels between the partitions of a row, and the two
repair buffers of ``net23109`` sat in two of them. A trial floorplan (``build/ceiba_spm-c``,
not part of the flow) removed the rows of every channel but the middle one, whose edge pins
need their buffers. A first version that removed the middle channel's rows too stopped in
detailed placement (DPL-0036, the test pins' port buffers). The same global route probe
(the stage's layer adjustments, two extra iterations, 70 s) on both placed databases::

    placed top of 1ece357      M2 1161   M4 68   Total 1290
    trial without channel rows M2  128   M4 99   Total  386

The trial was not taken further than placement, and its timing was not read.

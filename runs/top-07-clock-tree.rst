top-07: the top on the routed partition, its first clock tree, and global route
===============================================================================

The partition was rebuilt from synthesis to its views (bank-09, second run), and the top was
placed on those views at 25b7b21 (``make top-place``, RTL as at top-04). The die follows the
routed partition's outline, 654.912 x 268.650 um, and the bump sources were generated again
for it. The top's clock tree, repair and route stages are new in this run
(``flow/ceiba_spm/cts.tcl``, ``cts_repair.tcl``, ``global_route.tcl``).

Placement
---------

From ``build/ceiba_spm/reports/place.rpt``, with ideal clocks::

    slow   setup WNS   -374.9 ps  TNS  -239167.7 ps  hold WNS     22.2 ps
    fast   setup WNS     65.5 ps  TNS        0.0 ps  hold WNS      6.0 ps

.. list-table::
   :header-rows: 1

   * - Path group (placed, slow)
     - Levels
     - Slack (ps)
   * - ``u_remote_xr.grant`` to ``u_remote_xr.rsp_rdata``
     - 15
     - -374.9
   * - ``u_local_xr.grant`` to ``u_local_xr.rsp_op``
     - 14
     - -368.7
   * - ``u_home_agent.queue_head`` to ``u_home_agent.fence_done``
     - 17
     - -354.3
   * - every other group
     -
     - +194.3 or more

The response round trip is the one of top-04, shorter on the real partition views. The fence
path is new among the worst: the head's epoch goes through fourteen epoch compares into the
completion flag in one cycle.

Clock tree
----------

The tree stage places the eight root gates together at the clock root, runs a trunk of three
BUFx12f from each to its partition's clock pin (273.3 um each, the shorter ones running past
their partition and back), copies every clock gate once for each group of about 16 registers,
builds the three domains' trees, and pads trunks and roots with buffers until they balance.
From ``cts_clock.rpt``, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Arrival (slow)
     - ps
   * - Top core registers, mean
     - 819.4
   * - Partition clock pins
     - 693.1 to 799.5
   * - Partition insertion (from its view)
     - 160.7
   * - Partition registers, mean
     - 877.0

Before repair the worst paths were (``report_long_paths`` on ``cts_tree.odb``)::

    -583.5  13  u_core_reset.rst_n                -> u_clock_root.g_trunk[1].u_gate.u_icg/ENA
    -448.8  14  u_local_xr.grant                  -> u_local_xr.rsp_op
    -425.9  15  u_remote_xr.grant                 -> u_remote_xr.rsp_rdata
    -399.5  17  u_bank4/remote_req_credit         -> u_remote_port.u_wdata_gate.u_icg/ENA

The root gates are clocked at the clock root, about 600 ps ahead of the registers that form
their enables (the trunk and the partition's insertion), so every term of a root-gate enable
lost that much of the cycle. The credit path is combinational from a partition's credit
output through XQ's ready and the remote port's admission into the enables of the remote
port's clock gates, which are clocked one cell ahead of their registers.

After ``cts_repair.tcl`` (setup repair bounded to three passes, 314 s; hold repair at both
corners, 88 s), from ``cts.rpt``::

    slow   setup WNS   -417.8 ps  TNS  -204465.8 ps  hold WNS   -574.0 ps
    fast   setup WNS     21.7 ps  TNS        0.0 ps  hold WNS   -314.9 ps

There are 61,127 cells (9,847.5 um2), 3,078 of them hold buffers (2.28% of cell area), and no
SLVT cell. Hold repair stopped with ``RSZ-0064`` on the partition chains' scan inputs
(``scan_in[20]`` to ``u_bank2/scan_in[6]``, -574.0 ps, and about 50 more). In shift mode
``scan_clk1`` to ``scan_clk3`` reach no register of the top, so their mean clock arrival is
that of an ideal clock, and the inputs' zero minimum delay counts from about 700 ps ahead of
the partitions' registers.

Root gates at the ends of the trunks
------------------------------------

We moved each root gate to its partition's clock pin, with the trunk between the test mux at
the clock root and the gate, and built the tree again on the same placed top (a trial in
``build/ceiba_spm-gate``, before repair)::

    slow   setup WNS   -510.1 ps  TNS  -389230.1 ps  hold WNS   -892.4 ps

The root-gate enables dropped out of the worst paths, which are now the credit path above
(``u_bank3/remote_req_credit`` to ``u_remote_port.u_wdata_gate.u_icg/ENA``, 19 levels,
-510.1 ps). The trees came out later (core registers 996.8 ps, partition pins 941.5 to
954.6 ps), so the scan inputs' hold grew to -892.4 ps. The change is in ``cts.tcl`` from
1b317c6 and has not been through repair.

Global route
------------

The global route stage stopped on overflow. A probe on the placed top, with the stage's layer
adjustments and two extra iterations (208 s), reads::

    M2   1119359   840783   75.11%   25 /  2 / 245912
    M4   1670172  1156103   69.22%   19 /  1 / 229005
    M6   1173989   707370   60.25%   17 /  1 / 104911
    Total 8401507 3857591   45.92%   65 / 31 / 669360

The repaired tree database gave 721,301 with one extra iteration. Nearly all of it is on the
horizontal layers in the spine within about 150 um of the centre. Synthesis reduces each
port's AND-OR response bus to one OR tree, and the placer puts that tree beside XR at the
centre, so the eight partitions' 268-bit response buses of both ports (about 4,300 wires) all
run to the centre, the per-bank bus arrangement that the review found too wide for the spine.

Response bus merged along the spine
-----------------------------------

Each port's response bus is now ORed in ``spm_rsp_merge`` modules (5c6be3d): the two
partitions of a column first, then the columns from each end toward the centre. The merges
carry ``keep_hierarchy``, which ORFS's slang front end passes through its kept hierarchy, so
synthesis keeps the 14 merges as modules and the placer spreads them along the spine. (Asking
for them by name with ``SYNTH_KEEP_MODULES`` fails, since the front end names each instance's
module apart, and ``--keep-hierarchy`` given twice stops the front end with ``Bad command``.)

We placed the top again on the same partition views, each time from synthesis in a trial
folder, and ran the same global route probe on the placed database:

.. list-table::
   :header-rows: 1

   * - Placed top
     - Die (um)
     - Slow setup WNS (ps)
     - Overflow
     - Usage
   * - one OR tree (above)
     - 654.912 x 268.650
     - -374.9
     - 669,360
     - 45.9%
   * - merged along the spine, 60 um spine
     - 654.912 x 268.650
     - -273.5
     - 175,364
     - 35.1%
   * - merged, 90 um spine
     - 654.912 x 298.620
     - -271.8
     - 47,236
     - 27.7%
   * - merged, 90 um spine, centre region 200 um wide
     - 654.912 x 298.620
     - -477.7
     - 144,655
     - 29.3%

With the 90 um spine the rest of the overflow lies on both sides of the centre region's edges
(x of 240 to 280 um and 360 to 400 um), where the crossbar and home agent logic is densest.
Widening the region from 120 to 200 um spread that logic and made both timing and congestion
worse, so the region stays at 120 um. The floorplan now has a 90 um spine (``floorplan.tcl``).
The stage still stops on any overflow. With the stage's ten extra iterations in place of
two, the router brought the 90 um placement only from 47,236 to 41,598 in 980 s, so the rest
needs a change of floorplan or logic at the centre rather than more router effort.

On the merged RTL
-----------------

The main line then took the response, register and fence changes of top-06 and the merged
response bus. ``make bank-views`` rebuilt the partition on it (router violations 0, slow setup
-34.1 ps after global route, as top-06 found), and ``make top-place`` placed the top with the
90 um spine on those views (die 651.456 x 297.540 um)::

    slow   setup WNS   -245.6 ps  TNS   -13068.0 ps  hold WNS     56.4 ps
    fast   setup WNS     91.4 ps  TNS        0.0 ps  hold WNS     20.7 ps

Every group of the worst list starts at a partition's credit output and runs combinationally
through XQ's ready into the remote port and the receive FIFO (``u_bank0/remote_req_credit`` to
``u_remote_port.outstanding``, 20 levels, -245.6 ps), apart from the partition chains' scan
outputs (-147.1 ps). The global route probe on this placement reads 77,285, more than the
47,236 of the same floorplan on the earlier RTL, and was not looked into further.

The tree stage with the root gates at the trunk ends then ran on this placement
(``cts_tree.rpt``, before repair; partition registers at 1,136.1 ps at slow)::

    slow   setup WNS   -767.5 ps  TNS  -190317.1 ps  hold WNS  -1077.6 ps
    fast   setup WNS    -64.5 ps  TNS     -646.4 ps  hold WNS   -556.9 ps

Repair started on 1,427 failing endpoints, the worst the remote port's clock-gate enable
(``u_remote_port.u_wdata_gate.u_icg/ENA``), at the end of the same credit path. The hold
figure is again the partition chains' scan inputs. Repair had not finished when this record
was written.

Not run
-------

Detailed route, fill, GDS and the top's views, and so the top's full sign-off and flat timing
across the hierarchy, were not reached. The function checks of the top's sign-off ran on
their own (``--only lock,size,design,bench,coverage,mutants,gatesim,equiv,rtl,structure,crossings``).

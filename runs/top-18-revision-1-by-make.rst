top-18: the top of revision 1 built by make
============================================

``make top-grt`` built the top of revision 1 in ``build/ceiba_spm`` on the views of bank-13's
first build (62332b4, with 2efc09e's placement, the flow SDC change for the entry latches and
the 320 ps transition limit of a52db06). It is the first top of revision 1 built by ``make``
rather than in a trial folder.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS (ps)
   * - placed, ideal clocks
     - +12.0
     - 0
     - +20.7 (FF)
   * - tree, before repair
     - -276.2
     - -48,052.3
     - -156.1 (SS), -101.2 (FF)
   * - tree and repair
     - -79.8
     - -5,068.8
     - +6.0 (SS), +4.7 (FF)
   * - global route, before its repair
     - -199.1
     - -80,123.8
     - -58.0 (SS), -71.3 (FF)
   * - global route, after electrical repair
     - -199.1
     - -66,603.1
     - -58.0 (SS), -71.3 (FF)

The worst paths placed are XQ's bus into ``u_bank7`` and partition flags into XR, all met.
After the tree's repair only ``local_req_valid`` into LI's head gate copies misses (-79.8 ps,
about 40 endpoints), the case of top-16 and top-17. Hold repair inserted 3,329 buffers
(2.25% of the cell area at global route) and met hold everywhere, the entry latches included,
which is the effect of 62332b4 (-104.6 ps at FF after repair in top-16).

Global route
------------

Global route reached 0 overflow in 66 s. On its parasitics the bus registers of both XQs miss
into the partitions at the ends of the spine::

    -199.1   8  u_remote_xq.bus_wdata[225]$_DFF_P_/QN   u_bank7/remote_req_wdata[225]
    -170.1   8  u_remote_xq.bus_be[19]$_DFF_P_/QN       u_bank3/remote_req_be[19]
    -159.6   8  u_local_port.req_bank[2]$_DFF_P_/QN     u_local_xq.bus_valid[4]$_SDFF_PN0_/D
    -152.5   6  u_local_xq.bus_be[10]$_DFF_P_/QN        u_bank4/local_req_be[10]
    -144.6   5  u_local_port.in_ready$_SDFF_PN0_/QN     local_req_ready

The spine nets into partition pins carried up to 557.9 ps of slew (100 pins over 320 ps), which
the transition limit of a52db06 now names, so the stage runs ``repair_design`` after the route
(35 nets, 49 buffers, 2 pins over afterwards). TNS improved, but the worst path did not,
because its delay is not in the slew. The bus register is an SDFHx1 and drives 9.4 fF with a
150 ps clock-to-output, then a BUFx2, and its net reaches all eight partitions from the middle
of the spine::

     854.9 ^ u_remote_xq.bus_wdata[225]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    1005.1 ^ u_remote_xq.bus_wdata[225]$_DFF_P_/QN          150.2
    1130.8 ^ place30460/Y (BUFx2_ASAP7_75t_R)               125.7
    1228.9 v _66559_/Y (INVx4_ASAP7_75t_R)                   98.1
    1593.6 v place29407/Y (BUFx3_ASAP7_75t_R)               168.6
    1789.6 v u_bank7/remote_req_wdata[225] (spm_bank)
    1501.8 ^ u_bank7/clk, then 91.9 ps of library setup in the partition's view
    -199.1   slack (VIOLATED)

Three attempts on these paths had then been made: the bus registers placed at the centre of
their pins (top-15), the transition limit on the whole design (a52db06, this run) and
electrical repair after global route (this run). What is left is the drive of the register
and of the first buffer, and the distance itself. The repair steps never size a scan flop,
because ``SDF*`` is on the don't-use list, so the bus registers stay SDFHx1 whatever their
load.

A fourth attempt
----------------

ef3fc01 makes XQ's bus registers SDFHx4 at the placement stage (612 registers; the 16 with
one partition stay SDFHx1). A trial built from the floorplan on the views of the signed-off
partition (bank-13's rebuild) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-18 (SDFHx1)
     - trial (SDFHx4)
   * - placed, ideal clocks
     - +12.0
     - +11.6
   * - tree and repair
     - -79.8
     - -83.3 (hold +8.2 SS, +4.9 FF)
   * - global route, setup WNS
     - -199.1
     - -174.6
   * - global route, setup TNS
     - -66,603.1
     - -71,168.3
   * - overflow
     - 0
     - 0

The remote XQ's bus leaves the worst paths, and the local XQ's bus into ``u_bank4`` stays at
-173.2 ps. The worst path is now the remote port's header decode into the clock gate copies of
its head data registers (13 levels, -174.6 ps), followed by the link FIFO's read pointer into
the remote port's request data (-163.5 ps) and XR's response valid into its slots::

    -174.6  13  u_remote_port.header_op[0]$_DFF_P_/QN   u_remote_port.u_head_wdata_gate.u_icg_copy31/ENA
    -173.2   5  u_local_xq.bus_wdata[22]$_DFF_P_/QN     u_bank4/local_req_wdata[22]
    -163.5  12  u_link_unit.u_rx_fifo.rd_bin[2]$_SDFF_PP0_/QN  u_remote_port.req_wdata[248]$_DFF_P_/D
    -149.3  11  u_remote_xr.rsp_valid$_SDFF_PN0_/QN     u_remote_xr.g_slot[1].value_q[39]$_DFF_P_/D

The gain is 24.5 ps at the worst path, far from closure. ``make top-grt`` then built the same
top in ``build/ceiba_spm`` on ef3fc01. Placement and tree came out as in the trial (+11.6 ps,
-83.3 ps, hold +8.0 ps at SS and +4.9 ps at FF), but its global route reads -187.1 ps (TNS
-90,330.8 ps, hold -91.4 ps at SS and -110.5 ps at FF, 0 overflow), with XR's response valid
into its slots first (11 levels), where the trial read -149.3 ps on the same paths. The two
global routes differ although their inputs are the same, so a figure at global route carries
about that much spread. Not tried: one bus register per row
of partitions in the RTL, so that each copy drives four pins over half the spine, and fewer
levels between the remote port's header and its gate enables.

Detailed route
--------------

Detailed route was started on this global route although setup is 199 ps short, to have a
routed top of revision 1. It ended its first pass with 26,203 violations and was at 17,543
40% into its first optimization pass, at about 35 minutes a pass, when the machine's memory
limit stopped it while the partition's sign-off and CI shared the machine::

    Out of memory: Killed process 1394 (openroad.bin) total-vm:23574820kB, anon-rss:22671636kB

It was not started again, since timing is not nearly met and twelve passes at that rate do
not fit in the time left. The ECO, fill, views, sign-off, flat timing and hand-off of this top
were not run. ``signoff run --early`` on its placed database passes (5 checks, 103,170 timed
endpoints), and reads the partition's typical view from the configuration.

top-16: the top of revision 1, placed
=====================================

The top was built again on the RTL of revision 1 (partition inputs landing at their pins, one
reset register per partition, the merged response bus, XR's phase pointers) with the
placement of top-15 (XQ's bus registers at the centre of their pins, no centre region,
channel rows only beside the middle channel's pins), the partition reset registers beside
their ``rst_n`` pins and the root gates' enable registers at the middle of the spine. These
are trials in build folders of their own, not ``make``'s own ``build/ceiba_spm``, because the
partition they use is not the committed one.

Partition views
---------------

- An early trial used views written from the partition's global route (``grt.odb`` of
  bank-11, wires estimated, a script outside the flow): mean register clock arrival 263.47 ps
  at SS.
- The second trial uses the views of the routed partition of bank-11 (32eefba, the grid
  before power-02), written by ``make bank-views``: 243.23 ps at SS. Their pins and outline
  are those of the committed partition, whose grid change of power-02 leaves the M6 supply
  pins and the signal pins where they were.

Floorplan
---------

The partition of revision 1 is 151.200 x 102.060 um, and the floorplan stage gives a die of
672.192 x 305.100 um (205,086 um2, against the goal of 211,000 um2), with 11.664 um channels
and a 90.180 um spine::

    die 672.192 x 305.100 um, partition 151.200 x 102.060 um, channel 11.664 um, spine 90.180 um

The bump sources follow the die (``signoff/ceiba_spm.bumps.toml``, written again by the
bumps stage).

Placement on the early views
----------------------------

With ideal clocks the top places at +13.7 ps at SS, against -29.3 ps for the top of top-14.
No path that crosses the spine is among the worst any more; the first are the local port's
inputs::

    slow   setup WNS     13.7 ps  TNS        0.0 ps  hold WNS     41.2 ps
    fast   setup WNS    113.7 ps  TNS        0.0 ps  hold WNS     11.9 ps
     13.7      5  local_req_wdata[61]    u_local_port.req_wdata[61]$_DFF_P_/D
     14.8      6  u_core_reset.rst_n$_DFF_P_/QN    local_req_ready

After the tree, before its repair, the early trial read -262.6 ps at SS, on the local port's
``local_req_valid`` into LI's clock gate copies (``u_local_port.u_in_head_gate``), which the
tree clocks 150 ps ahead of the mean and which the placer had pulled up to 400 um from their
pins: the local port's cells spread from x = 271 to 537 um (median 421 um), towards XQ, and
the input reached the gates through three buffers::

    1232.1 ^ input external delay
    1292.1 ^ input380/Y (BUFx3_ASAP7_75t_R)
    1411.3 ^ place31365/Y (BUFx5_ASAP7_75t_R)
    1523.6 ^ place31364/Y (BUFx3_ASAP7_75t_R)
    1794.8 ^ u_local_port.u_in_head_gate.u_icg_copy4/ENA (ICGx3_ASAP7_75t_R)
    -262.6   slack (VIOLATED)

That trial was stopped in the tree's repair to free the machine for the trial on the routed
partition's views.

A region for the local port
---------------------------

We held the local port and its pin buffers (1,777 instances) to an 80 um region at the east
end of the spine. Global placement and repair ran, but legalization left 21 of the port's
``out_skid`` registers outside the region and the stage stopped::

    [WARNING DPL-0008] Region placement check failed (21).
    [ERROR DPL-0033] detailed placement checks failed.

The region was taken out of ``place.tcl`` again, and the cause of the 21 was not found in
this session. The trial then ran with the placement of top-15 alone.

Placement and tree on the routed partition's views
--------------------------------------------------

The second trial (``build/top-int-lp`` under the cache, ``BANK_VIEWS`` the views of bank-11's
routed build) places at +10.8 ps at SS with ideal clocks, within the 5% of the period that
the closure asks before the tree. The worst paths are the partition entry latches' scan
inputs and the local port's inputs::

    slow   setup WNS     10.8 ps  TNS        0.0 ps  hold WNS     41.9 ps
    fast   setup WNS    116.5 ps  TNS        0.0 ps  hold WNS     12.3 ps
     10.8      2  scan_in[48]             scan_entry_6_6/D
     12.0      5  local_req_wdata[61]     u_local_port.req_wdata[61]$_DFF_P_/D
     12.2      7  u_local_port.in_ready$_SDFF_PN0_/QN    local_req_ready

The tree stage balanced the trunks on the partition's 243.2 ps::

    partition insertion at slow 243.2 ps
    trunks: 6 pads, pin arrivals 465.6 456.9 455.4 479.4 468.5 463.2 462.0 471.2 ps

After the tree and its repair (``cts.rpt``)::

    slow   setup WNS    -61.1 ps  TNS    -3203.1 ps  hold WNS    -63.9 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS   -104.6 ps

Every setup miss left is ``local_req_valid`` into the clock gate copies of LI's head and skid
registers (40 endpoints), the case of the early trial; the core reset, XQ's buses and the
response buses that missed by 200 to 275 ps in top-14 now meet. Hold repair found 1,954
endpoints, inserted 4,096 buffers (2.82% of cell area) and left a TNS of -731.1 ps, the
worst at the partition entry latches
(``scan_entry_4_0/D``, -104.6 ps at FF), which hang on the partitions' clock pin nets, a trunk
later than the port registers.

.. list-table::
   :header-rows: 1

   * - Top, slow setup WNS (ps)
     - top-14 (b385057)
     - top-16
   * - placed, ideal clocks
     - -29.3
     - +10.8
   * - after the tree and repair
     - -209.7
     - -61.1
   * - hold after repair, worst
     - -26.7 (SS)
     - -104.6 (FF)

Global route
------------

The global route reaches 0 overflow in 90 s (1,974,400 um of wire), so the floorplan and
placement of top-15 hold on the revised RTL. Timing on its parasitics falls back, as in
top-14 (-209.7 to -241.6 ps there), but now by 157 ps::

    slow   setup WNS   -218.6 ps  TNS   -55737.9 ps  hold WNS   -113.6 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS   -116.7 ps
    -218.6   5  u_local_xq.bus_be[11]$_DFF_P_/QN       u_bank4/local_req_be[11]
    -215.2   5  u_local_xq.bus_wdata[17]$_DFF_P_/QN    u_bank4/local_req_wdata[17]
    -187.9   5  u_local_xq.bus_wdata[17]$_DFF_P_/QN    u_bank0/local_req_wdata[17]
    -171.6   5  u_remote_xq.bus_wdata[128]$_DFF_P_/QN  u_bank3/remote_req_wdata[128]
    -155.0  13  u_remote_port.header_op[0]$_DFF_P_/QN  u_remote_port.u_head_wdata_gate.u_icg_copy27/ENA

The misses are XQ's bus registers into the partitions at the far ends of the spine, the local
XQ into ``u_bank0`` and ``u_bank4`` and the remote XQ into ``u_bank3`` and ``u_bank7``, and the
remote port's header decode into its data gates. Each bus register drives all eight
partitions from the middle of the spine, about 290 um to the farthest pin, and the tree
stage repaired these nets on placement estimates. The flow runs no repair after global route
on the top (it had not ended after 45 minutes in top-09), and the ECO stage did not finish its
incremental global route on the top of 1ece357. The top was not routed: setup is 218.6 ps
short, and detailed routing is started only with timing nearly met.

Repair after global route, two diagnostics
------------------------------------------

Two OpenROAD sessions on a copy of the trial's ``grt.odb``, outside the flow:

- ``repair_design`` on the global route's parasitics found 61 slew violations and inserted
  90 buffers in 51 s, and the incremental global route took 4 s. Setup stayed at -218.6 ps
  (TNS -55,737.9 to -54,403.3 ps): the worst net, from the last repeater to
  ``u_bank4/local_req_be[11]``, carries 37.6 fF with a slew of 409.5 ps at the partition's
  pin and a wire delay of 134.6 ps, and ``repair_design`` left it as it was. A third session
  showed why: the top's limit of 320 ps is checked on the kit's cells (``_65309_/A2`` at
  375.7 ps is a violator), but the partition's input pins are not among the violators at
  all, so the repair stages never buffer the last segment into a partition::

      1629.7 v place26542/Y (BUFx5_ASAP7_75t_R)
       409.5  134.6 1764.3 v u_bank4/local_req_be[11] (spm_bank)
       105.6 library setup time (u_bank4/clk)
      -218.6   slack (VIOLATED)

- ``repair_timing -setup`` on the result (two passes, 10 iterations) stopped in its first
  pass with an assertion in the resizer's journal, so no setup repair on the global route
  could be measured::

      Assertion '!this->empty()' failed.
      6# odb::dbDatabase::commitEco(odb::dbBlock*)
      7# rsz::Resizer::journalEnd()

A slew limit on the partition's input pins, in its view or in the top's SDC, would let the
tree stage's repair buffer those segments on placement estimates; it has not been tried.

What this leaves
----------------

- XQ's bus into the far partitions at global route. Candidates: a slew limit on the
  partition's input pins so that repair buffers the last segment (not tried), a layer range
  of M4 to M7 for those nets (not tried), or each bus register split in two by row of
  partitions (RTL) so that each copy drives four pins (not tried).
- ``local_req_valid`` into LI's clock gates (-61.1 ps after the tree): the local port needs
  to stay at its pins. The region tried here failed legalization.
- Hold at the partition entry latches (-104.6 ps at FF after the tree's repair).
- The trial used the partition of bank-11 before the grid of power-02 and before the
  response budget of 680 ps. The committed partition is being rebuilt, and the top has to be
  built again by ``make`` on its views.
- Not run: detailed route, the ECO, sign-off, flat timing and ``make ir-check`` on this top.

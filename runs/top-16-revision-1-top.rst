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

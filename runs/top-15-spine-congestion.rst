top-15: the spine's global route overflow, the XQ region and the middle channel
===============================================================================

The rebuilt top of top-14 (``build/ceiba_spm``) left 362 overflow at global route, after ten
extra iterations and 1,780 s. This record finds the two causes, changes placement and the
floorplan at them, and makes the global route stage stop on any overflow, since detailed
routing is to start only from a global route without it.

Where the overflow was
----------------------

From the stage's own ``grt_overflow.rpt``::

    M2   1802112   620976   34.46%   2 /  0 / 77
    M3   2430587   654346   26.92%   0 /  4 / 81
    M4   2236204   866598   38.75%   3 /  1 / 68
    M5   2164442   499951   23.10%   1 /  3 / 60
    M6   1565533   458620   29.29%   2 /  0 / 39
    M7   1358451    27694    2.04%   0 /  2 / 37
    Total                   27.07%   8 / 10 / 362

``grt_congestion.rpt`` puts all of it in two places:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Gcells
     - Overflow
     - Nets named
   * - mouth of the south middle channel (x = 330 to 348 um, y = 104 to 107 um)
     - 112
     - 205
     - scan entry latches, ``u_clock_root.g_trunk[5].u_gate.gated_clk``, ``u_regs.creq_*``,
       ``bank_rsp[*]``
   * - edges of the XQ region (x = 295.3 and 375 um, y = 120 to 180 um)
     - 100
     - 157
     - both ports' request buses, ``half_rsp[*]``, ``g_rsp_merge[*].u_centre``, XQ's gate copies

We drew the placed top with the congestion report laid over it in KLayout. The partitions are
grey, the remote XQ orange, the local XQ blue, the response merges green, the register block
brown and the home agent purple; overflow is red (horizontal) and blue (vertical), magenta and
cyan where the capacity is 0. Before (the top of top-14) and after (the final trial):

.. image:: top-15-centre-before.png
   :width: 45%

.. image:: top-15-centre-after.png
   :width: 45%

The mouth of the middle channel
-------------------------------

The 12 um channels keep no rows since top-13, except the middle one, which kept its rows over
the whole partition height for the buffers of its edge pins. Every gcell of the channel mouth
was over on its vertical edges by 1 to 3, for example::

    violation type: Vertical congestion
        comment: capacity:26 usage:29 overflow:3
        bbox = (343.1400, 106.0200) - (343.7100, 106.5900) on Layer -

The channel's vertical resources are M3, M5 (less two strap pairs) and M7 (less five straps).
The gcells with capacity 0 beside it lie over the partitions' corners, where M2 to M6 are in
the partition's obstruction (it ends 1.08 um inside the side edge, at x = 332.424 um for
``u_bank5`` and 346.248 um for ``u_bank6``) and M7 is under the VSS straps at 331.208 and
347.408 um. Those are detours of nets that found the channel's own edges full::

    violation type: Horizontal congestion
        srcs: net:_39570_
        comment: capacity:0 usage:1 overflow:1
        bbox = (331.1700, 104.3100) - (331.7400, 104.8800) on Layer -

The channel held 1,897 cells, most of them in its upper half: the register block and AHB slave
logic, response merges of columns 1 and 2, home agent cells and repair buffers. All of them
would have sat in the spine centre, which the XQ region kept free of every other cell, and all
of their nets leave through the 13.8 um between the two partitions' obstructions, past the
partitions' own pins at their corners. The south AHB and clock pins come up the same channel.

The edges of the XQ region
--------------------------

Cell area by 6 um column across the spine of the same placement:

.. list-table::
   :header-rows: 1

   * - Columns (x, um)
     - Cell utilization
     - Main cells
   * - 282 to 300
     - 0.36 to 0.44
     - remote XQ against the region's west edge, response merges, register block
   * - 300 to 366
     - 0.00 to 0.01
     - none but taps
   * - 366 to 384
     - 0.07 to 0.40
     - local XQ against the east edge, home agent, merges

OpenROAD places the members of a region's group inside it and every other cell outside it, so
the 80 um region held 684 XQ registers (249 um2) in 7,200 um2. Each XQ was drawn toward its
own port and pressed against the nearer edge, and the home agent, XR, the merges and the
register block were pressed against the same edges from outside. Every horizontal bus that
crosses the centre passes each of the two walls.

The fix
-------

- ``place.tcl``: the region is gone. XQ drives one request bus of each port to all eight
  partitions, so each bus register (306 a port) is placed at the centre of the partition pins
  that it drives, which is also the point nearest the farthest of them, in four rows either
  side of the middle of the spine, and is held there through global placement only. The
  registers then lie along the spine from x = 265 to 414 um in the order of their pins.
- ``floorplan.tcl``: the middle channel keeps rows only within 20 um of the die edge, beside
  its edge pins, so no logic is placed at its mouth.
- ``global_route.tcl``: any overflow stops the stage before its timing, and an older
  congestion report is removed first, since the router writes none without overflow.

The bus registers now lie at most 291 um from any partition pin that they drive (mean 284 um),
against up to 402 um from the region's edges, where 78 of 628 were beyond 375 um. With the
partition boundary of revision 1 the request buses get 600 ps of wire, which at 1.6 ps/um is
375 um.

Trials
------

Each trial was a copy of ``build/ceiba_spm`` in a folder of its own (not part of the flow),
with the partition views of ``build/spm_bank``, placed again and taken through the flow's own
tree, repair and global route stages. A probe
(the stage's layers and adjustments, two extra iterations, about 90 s) ran on each placed
database first.

.. list-table::
   :header-rows: 1

   * - Run
     - Probe on placement
     - Global route overflow (mouth / walls)
     - Tree and repair, setup / hold SS / hold FF (ps)
     - Global route, setup WNS / TNS (ps)
     - Global route, hold SS / FF (ps)
     - Hold buffers
   * - rebuilt top (top-14)
     - 308 (63 / 245)
     - 362 (205 / 157), 1,780 s
     - -209.7 / -26.7 / -21.5
     - -241.6 / -34,539.4
     - -32.0 / -23.2
     - 4,162 (2.83%)
   * - A: XQ bus registers by their pins, no region (``a-xq``)
     - 1
     - 0, 128 s
     - -176.1 / -18.0 / -7.2
     - -291.3 / -87,229.2
     - -126.0 / -119.3
     - 2,846 (1.98%)
   * - A and middle channel rows at its outer 20 um only (``ab-rows``)
     - 0
     - 0, 108 s
     - -130.8 / -12.0 / -3.3
     - -247.9 / -67,256.5
     - -133.0 / -131.6
     - 3,546 (2.46%)

Trial A alone removed both clusters, since the cells that had filled the channel could then
sit in the spine centre: the channel kept 1,220 cells (82 um2) against 1,897 (199 um2). With its
rows cut back as well it keeps 261 near the die edge, and the tree stage's repair ends better.
The die is unchanged (670.464 x 304.020 um, 203,834 um2) and so are the 11.664 um channels. The
top's floorplan check (``scripts/check_floorplan.py`` on the trial's global route) passed 14 of 14.

Timing at global route
----------------------

Both trials reach 0 at global route, in two minutes where the rebuilt top took half an hour.
We take trial A and the channel rows together, since their tree stage ends 45 ps better than
A alone and their global route 43 ps better. Setup at global route reads about as before, but its total doubles and hold
is 100 ps worse. A diagnostic session on each tree database (the stage's global route, then
all failing endpoints by their unit; on the rebuilt top, two extra iterations only, because of
its overflow) shows where:

.. list-table::
   :header-rows: 1

   * - Failing endpoints at SS
     - Rebuilt top
     - Both changes
   * - setup, partition pins
     - 226, TNS -12,097 ps
     - 437, TNS -33,934 ps
   * - setup, ``u_local_port``
     - 325, -9,755 ps
     - 551, -19,469 ps
   * - setup, ``u_remote_port``
     - 38, -661 ps
     - 272, -10,512 ps
   * - hold in ``scan_clk0``, ``u_remote_port``
     - 31, worst -26.5 ps
     - 446, worst -133.0 ps
   * - hold in ``scan_clk0``, ``u_regs`` and ``u_link_unit``
     - 72, worst -15.5 ps
     - 271, worst -103.0 ps

- Both ports' buses now miss at all four outer partitions (``u_bank0``, ``u_bank3``, ``u_bank4``
  and ``u_bank7``), where before each port missed mainly at the partitions far from its own
  XQ (the remote port at ``u_bank3`` and ``u_bank7``, 97 of its 144). Today's partition budget
  leaves the top about 300 ps, which no bus from the centre to an outer partition meets.
  Revision 1 gives these crossings 600 ps, and every bus register is now within 291 um of its
  farthest pin.
- The ports' head and skid registers and their gate enables spread along XQ's rows, towards
  the bits that they feed, and their paths into XQ grow.
- The hold misses are in the test modes, where the link and core trees both run from
  ``scan_clk0``, from the receive FIFO into the remote port's skid registers. The tree stage
  had repaired them to -12.0 ps on placement parasitics. At global route the core tree's leaf
  buffer ``clkbuf_leaf_293_clk_core_registers`` takes 158.5 ps, since it drives gate copies and
  group buffers from x = 251.6 to 313.8 um, where the remote port now lies::

      158.5 1130.6 ^ clkbuf_leaf_293_clk_core_registers/Y (BUFx8_ASAP7_75t_R)
       80.2 1210.8 ^ u_remote_port.u_skid_wdata_gate.u_icg_copy9/GCLK (ICGx3_ASAP7_75t_R)
             -133.0   slack (VIOLATED)

  The leaf clustering of the tree stage, or a hold repair on global route parasitics, is the
  next step there. Neither was tried here.

What was not checked
--------------------

- Detailed route, on either trial, and the top with the RTL of revision 1.
- Flat timing and sign-off on the trials.
- The scan stage orders the chains on a first placement of its own, in which XQ's registers
  are not yet at their pins, so some chain links now run along XQ's rows. Measured from driver
  to ``SI`` on the placed tops, the links into XQ's bus registers grow from 4.4 to 12.7 mm (links
  over 20 um from 43 to 167) and all links from 40.6 to 49.0 mm. Shift timing on those links
  was not looked at apart from the figures above.
- Trial A reused the scan database of ``build/ceiba_spm``. The trial with both changes ran
  from the floorplan on.

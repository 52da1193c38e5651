top-08: the centre region, the outer rows, and the credit path
==============================================================

The placed top of top-07 (merged RTL, 90 um spine) overflowed its global route probe by 77,285
and missed 1.0 ns by 245.6 ps on the path from a partition's credit register through XQ's ready
into the remote port. This record finds the cause of the overflow, and follows the RTL change
for the credit path onto new partition views.

Where the overflow was
----------------------

The same probe as in top-07 (the global route stage's layer adjustments, two extra iterations)
on ``build/ceiba_spm/placed.odb``::

    M2   1464926   559513   38.19%   17 /  2 / 34368
    M3   2362024   615245   26.05%    1 / 12 /  9899
    M4   2179537   941869   43.21%   11 /  1 / 20561
    M6   1516417   471119   31.07%    8 /  1 /  9273
    Total                   28.33%   40 / 33 / 77285

Usage is low overall, and the congestion report puts 44,466 of the overflow in the 24 um
strip at x = 372 to 396 um and 13,406 at x = 252 to 276 um, over the whole spine height. Those
are the two edges of the centre region (x = 265.7 to 385.7 um). Cell area by 12 um column
across the spine shows why:

.. list-table::
   :header-rows: 1

   * - Columns (x, um)
     - Cell utilization
     - Main cells
   * - 264 to 276
     - 0.49
     - remote XR, remote XQ
   * - 276 to 372
     - 0.00 to 0.12
     - register block, a few response merges
   * - 372 to 396
     - 0.50
     - local XR, home agent, local XQ
   * - 396 to 420
     - 0.34 to 0.44
     - local port, repair buffers

The region holds the crossbar stages at the centre, but each port's XQ and XR are pulled
toward their own port, the remote pair west and the local pair east, so the placer presses
them against the region's edges and leaves its middle empty. Each edge then carries a wall of
dense logic, 12 um wide and as tall as the spine, across which every horizontal bus of that
side must also pass. The overflowing gcells list 3,831 nets of that logic and about 1,200 of
the response and request buses at x = 372 to 396 um.

Placement trials
----------------

Each trial placed the same scan database with one change to ``place.tcl`` and ran the same
probe:

.. list-table::
   :header-rows: 1

   * - Placed top (merged RTL, 90 um spine)
     - Slow setup WNS (ps)
     - Overflow
   * - centre region for XQ, XR, home agent, clock root and registers (top-07)
     - -245.6
     - 77,285
   * - the same, placement density 0.35 in place of 0.6
     - -288.1
     - 119,380
   * - no centre region
     - -215.3
     - 5,481

A lower density spread everything else and made both figures worse, since the walls stay
at the region's edges. Without the region the local XR and XQ move east beside the local
port and the remote pair west beside the link unit, the home agent and register block stay
at the centre, and no column is above 0.35. The worst path is then the local XQ's line
register to the farthest partition, ``u_bank0`` (-215.3 ps).

All of the remaining 5,481 is vertical, on M3, in 32 columns across the north partitions.
Each is a net from a port buffer or repeater that the placer put in the rows between the north
partitions and the die edge (for example ``net27683``, from a repeater at (92.8, 295.2) um to
``u_bank0/scan_in[0]``). Such a net can cross a partition only on M7, which the global router
did not assign, so it ran on M3 over the partition's blockage. Those rows lead nowhere, so the
floorplan now removes every row between a partition row and the die edge (``floorplan.tcl``),
and the test pins' buffers stay in the middle channel.

The credit path
---------------

Every group of top-07's worst list began at a partition's ``remote_req_credit``, ran across
the spine into XQ's credit check and came back through ``remote_in_ready`` into the remote
port's admission, its clock-gate enables, the reservation and outstanding counts and the
receive FIFO's read pointer (20 levels, -245.6 ps). Two RTL changes take it apart (4da665d):

- XQ registers each returned credit again before counting it, which the architecture allows
  with a third input-queue entry in the partition (``BANK_QUEUE_DEPTH`` = 3).
- The remote port hands its requests to XQ through a head and skid register pair, as LI
  does, and admits on a registered ready, so XQ's ready now steers only those two registers.

Both benches pass, and the mutants at both levels still pass the locked bar (top 26 of 30
with the same survivors as before, partition survivors renumbered, one new). The new RTL was
placed on an early partition abstract (the new outline, 150.768 x 101.520 um, with the old
timing views), die 670.464 x 304.020 um, with the rows beyond the partition rows removed:

.. list-table::
   :header-rows: 1

   * - Placed top (new RTL, early views)
     - Slow setup WNS (ps)
     - Overflow
     - Worst group
   * - XQ alone in the centre region
     - -256.5
     - 428
     - core reset synchronizer to ``u_bank2/rst_n`` (9 levels)
   * - no centre region
     - -226.0
     - 0
     - ``u_local_xq.bus_line`` to ``u_bank0/local_req_line``

No credit path is among the worst forty in either. Without the region both XQs sit beside
their ports, and the local XQ's request bus reaches ``u_bank0`` 600 um away, twice the
distance the partitions' 300 ps input budget allows for. With XQ held at the centre that path
is at -96.8 ps before any setup repair. The 428 left with the region lies at its edges, where
the two XQs gather (x = 264 to 276 and 384 to 396 um). The flow keeps XQ in the region and
relies on the global route stage's ten extra iterations for that remainder. The other groups
of the first run (the core reset fanout, ``cfg_base`` into LI's BASE check, the fence
head's completion compare) have no repair yet at placement, which waits for the clock tree.

On the partition's views
------------------------

With the partition's views of bank-10 the top was built again from synthesis (``make top-grt``,
15 top chains of 937 and 938 flops, 56 partition entry latches of scan-02). The die is
670.464 x 304.020 um. Two copies of the same scan database were placed, one with the 120 um
region and one with an 80 um region, and taken through the tree, repair and global route:

.. list-table::
   :header-rows: 1

   * - XQ region
     - Placed WNS (ps)
     - After tree and repair (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Global route overflow
   * - 120 um
     - -383.5
     - -270.4
     - -52,470
     - -10.2 (FF)
     - 7,435 (5.25%)
     - 8,633
   * - 80 um
     - -186.1
     - -490.6
     - -22,712
     - -7.8 (SS)
     - 4,923 (3.54%)
     - 200

With the 120 um region the overflow moved to the mouth of the middle channel on the north side
(x = 312 to 360 um, y = 192 to 210 um), through which the test pins reach the entry latches
and where hold repair had put most of its buffers. The 80 um region left 200, beside the two
XQs (x = 288 to 300 and 372 to 384 um), where each XQ's register pile meets its request buses.
The flow takes the 80 um region.

After repair the worst groups are the same in both:

- the root gate enables (``u_local_xq.bus_valid`` and the core reset into
  ``u_clock_root.g_trunk[N].u_gate``): the gates sit at the trunk ends beside the partitions and
  are clocked 50 to 150 ps ahead of XQ, 300 um from it;
- the response flags into XR's arbiter (``u_bank0/local_rsp_valid`` to ``u_local_xr.above_last``,
  14 levels), since XR is no longer held at the centre;
- the BASE and window checks at LI and the remote port (``cfg_base`` and ``header_addr`` into
  ``req_error``, 13 to 16 levels);
- XQ's request bus to the far partitions (4 to 7 levels), and the poison and injection flags into
  the home agent.

Each of these needs an RTL change (a registered gate enable beside each gate, a registered
check result, XR's arbiter near the centre), which this run did not make.

top-19: the top of revision 1 routed
=====================================

``make top-route`` ran alone on the global route of top-18 (the build by ``make`` on ef3fc01,
-187.1 ps at SS), on eight threads, and is the first routed top of revision 1.

Detailed route
--------------

The route converged in seven iterations and 4,392 s, with a peak of 23.8 GB, so the twelfth
iteration that ``detail_route.tcl`` allows was never reached::

    iteration     0       1       2     3    4    5    6
    violations 25,592   3,573   2,493   41    5    5    0
    router violations 0, antennas 0 (route.rpt, route_antennas.rpt)

The bound stays in the script, since it did not bind here and the route of top-12 had not
converged after ten.

Extracted timing
----------------

The ECO stage's extraction of the routed database (``eco_routed.spef``) read::

    slow   setup WNS   -233.2 ps  TNS  -137365.4 ps  hold WNS   -107.1 ps  TNS   -19725.3 ps
    fast   setup WNS    101.8 ps  TNS        0.0 ps  hold WNS   -119.8 ps  TNS   -59400.1 ps
    max slew violations 267, router violations 0, open nets 0

The worst setup paths leave the local XQ's bus registers for ``u_bank0`` and ``u_bank1``
(-270.9 ps in a separate session on the same SPEF, which reads the functional SDC alone), and
the worst hold paths enter XR's slots from the partitions (-137.2 ps at FF) and the remote
port's request registers from the link FIFO (-119.8 ps). Both classes have the same cause,
the clock of the top's core registers. Their arrival at SS, in the same session:

.. list-table::
   :header-rows: 1

   * - Database
     - 1st percentile
     - median
     - 95th percentile
     - max
   * - after the tree (placement estimate, ``cts.odb``)
     - 693.6
     - 731.5
     - 780.9
     - 830.7
   * - global route (``grt.odb``)
     - 756.3
     - 794.5
     - 910.0
     - 953.2
   * - routed and extracted
     - 738.4
     - 779.8
     - 909.5
     - 965.8

The partitions' registers sit at 664.5 ps (pin arrival and the partition's 245.5 ps of
insertion). A late register launches late into a partition and captures late from it. The
late quarter are the leaves of five buffers of the tree's last level (``clkbuf_5_16_0`` to
``clkbuf_5_22_0``), which the tree builder placed together in the channel at x = 335 to 340 um
and which drive their leaf buffers at x = 196 to 300 um over plain wire::

    wire 103.3 clkbuf_leaf_105 from clkbuf_5_20_0/Y at (196.3 150.1) from (335.3 151.5)
    wire 103.1 clkbuf_leaf_276 from clkbuf_5_22_0/Y at (237.0 184.4) from (337.2 153.6)
    wire  95.7 clkbuf_leaf_115 from clkbuf_5_18_0/Y at (205.3 144.2) from (338.7 143.9)
    53 tree nets of 944 have more than 40 ps between driver and load at SS

At FF the same wire takes 159.6 ps of the 626.6 ps at the slot register in the worst hold
path, against 209.7 ps at ``u_bank1/clk``. The tree stage balances on placement estimates
with the wire set to M5, where these wires read 17 ps; the placement estimate already showed
143 ps on one of them, so the tree was built that way and the route made it worse.

ECO
---

The first ECO on this route (``make top-eco`` on c32a484) stopped in hold repair::

    [INFO RSZ-0032] Inserted 15274 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A trial that padded the eight trunks ahead of their root gates (40 BUFx4, 157 ps), so that the
partitions' registers sat between the 5th and 95th percentiles of the top's, made setup worse
before repair (-320.7 ps, TNS -295,322 ps) and hold no better (-128.3 ps at SS), because paths
from the partitions into the top's early registers then miss setup. It was stopped and not kept.

8360dc9 puts a BUFx12f at the centre of the far loads of each tree net whose loads lie more
than 50 um from the driver on one side (13 repeaters, legalized with every other cell held, the
cut nets routed again by the ECO), and lets hold repair keep its buffers if it reaches the
limit. Before repair, on estimates for the new nets, the stage then read -97.9 ps of hold at FF
(TNS -36,607 ps), and hold repair ended by itself with 9,528 buffers.

A trial on XR and the remote port
---------------------------------

While the route ran, the branch ``trial-xr-select`` (b01327b) took the two logic paths named in
top-18. XR registers its slot selects a cycle ahead from the next stored count, so the response
valid and ready reach only the slot gates, and the remote port checks transmit space for both
request sizes and picks one by the header's op. The bench's twelve runs passed on it (Verilator,
outside sign-off). Built from synthesis in a trial folder on bank-13's views, four threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-18 (make, ef3fc01)
     - trial
   * - placed, ideal clocks
     - +11.6
     - +12.0
   * - tree and repair
     - -83.3
     - -104.8 (local_req_valid into LI's gate copies)
   * - global route, setup WNS
     - -187.1
     - -194.1
   * - global route, setup TNS
     - -90,330.8
     - -63,685.0
   * - global route, hold WNS (SS / FF)
     - -91.4 / -110.5
     - -98.8 / -127.8
   * - overflow
     - 0
     - 0

XR's paths left the list and TNS fell by 30%, but the worst path moved to the local XQ's bus
into ``u_bank4`` and ``u_bank0`` (-194.1 ps), which launches from the late leaves above. The
branch is not merged: the worst slack is set by the register tree, not by these paths.

A trial on the tree stage
-------------------------

The branch ``trial-tree-repeaters`` put the same repeaters into the tree stage, after the
tree is built and before the balance (13 repeaters), and built the top from top-18's placement
to global route. It read -82.2 ps after the tree's repair and -234.7 ps at global route (TNS
-94,637.5 ps), and the register clock spread at global route did not change (756.3 to 964.0 ps
from the 1st to the 99th percentile). Its worst path still launches from a leaf behind
``clkbuf_5_20_0``, whose wire to the new repeater takes 67.3 ps with a slew of 204 ps at its
input: at global route every 80 um segment of the tree takes 17 to 25 ps of wire on M4 and M5,
so the spread is in the tree's own wires, not only in its last level. The branch is not
merged. Not tried: the tree's nets on M6 and M7 alone, or at double width, and a trunk of our
own along the spine in place of the H-tree.

The ECO on 8360dc9 then routed its 9,661 changed nets (32,007 violations after the router's
first pass, 2,494 after its second) and stopped in the third::

    [ERROR DRT-1231] Pin u_link_unit.rx_stage_flit\[127\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_remote_port.header_addr\[24\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 125 couldn't open "pipe:[64353]": no such file or directory

The stage's recovery from DRT-1231 reads the pins back from its own standard output, which the
top's make rule piped into ``tee``; the partition's rule writes a file. 75a81b3 makes the top's
ECO steps write their logs directly, and the ECO was started again on it.

On 75a81b3 the ECO repeated the same repair (609 s, 9,528 hold buffers, 10,910 cells added or
changed, 9,661 nets rerouted), reached DRT-1231 on the same two pins, released their nets
(``net31855`` and ``net36021``) and routed again from the start::

    first attempt   32,007 after the first pass, 2,494 after the second, then DRT-1231
    second attempt  33,210 after the first pass, 7,238 after the second, 5,687 after the third

Its incremental global route in the recovery also left a congestion report named ``\001`` in
the project's root, which is not committed.

The second attempt did not converge. It ended its twelve iterations with 2,487 violations
(33,210, 7,238, 5,687, 2,650, 2,515, 2,495 and then 2,487 six times), and the stage's round for
leftover violations then stopped on a tree net::

    eco: 2487 router violations left, 2230 nets routed again (round 1)
    [ERROR ODB-0370] Attempt to disconnect term Y of dont_touch instance clk_ahb_register_root

The round reconnects each marked net's driver, and the tree stage sets the register roots,
trunks and pads dont_touch. The ECO therefore wrote no database, and the top's fill, GDS,
views, sign-off, flat timing and hand-off were not run. What this record leaves open:

- The 9,528 hold buffers and the crowding around them come from the register tree's late
  leaves; with the tree fixed first, the ECO has far less to do.
- The shared ECO script's leftover round must skip or release dont_touch drivers, and its
  DRT-1231 recovery routes the whole block again (about 60 minutes on the top).
- A top ECO took more than two hours here, so it cannot be judged within one session next to
  a route.

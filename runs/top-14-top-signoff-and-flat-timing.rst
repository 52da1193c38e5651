top-14: full sign-off of the routed top, flat timing, and three clock faults it showed
=====================================================================================

This pass runs everything that issue 3 asks of the routed top of 1ece357 (built in top-13)
that had not run: the full ``signoff run`` with ``--record``, flat timing across the hierarchy,
static IR, the scan shift simulation on the renewed chain description, and the project's
small checks. Flat timing then showed the top's clocks far from what its tree stage had
balanced, and reading the paths found three faults in the flow, not in the design. Their fixes
were judged on a trial top up to global route (``build/ceiba_spm-ck``).

Everything below ran on the build folder of top-13 (partition of a381031, top of 1ece357),
with the repository at a7c68f4, whose flow and RTL are those of 1ece357.

Sign-off of the routed top
--------------------------

``make signoff-ceiba_spm SIGNOFF_FLAGS="-j 8 --record"`` (``signoff run signoff/ceiba_spm.toml
-j 8 --record --out build/signoff/ceiba_spm.full``) ran in full, every check in ``func``,
``shift`` and ``capture``, in 14,183 s, and ended::

    SIGNOFF FAIL ceiba_spm (not signed off): 23 passed; failed: routing, lvs, goals, record;
    open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

It is the first full run on the top that reached its verdict; it renewed ``runs/signoff.csv``,
which now has the top's rows. The checks and their results, from its own lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench (21 of 21), coverage, equiv (6 of 6), rtl (6 of 6),
       gatesim (24 of 24), placement, crossings (16 of 16), mutants, grid (7 of 7), macros
       (7 of 7), power, parasitics, corners, ir (2 of 2), drc (3 of 3), exceptions,
       constrained, sdc (35 of 35), levels
     - PASS
   * - antenna, frozen, rebuilt, faults
     - N/A: the kit has no antenna rules, and nothing is listed for the others
   * - slack (34 of 45), OPEN
     - setup -168.3 ps at SS, ``u_bank0/local_rsp_rdata[0]`` into XR (1,613 endpoints);
       ``local_req_ready``'s output budget -54.5 ps; hold -142.8 ps (SS), -172.7 ps (TT) and
       -190.9 ps (FF) in ``func`` and -226.5 ps at SS in ``shift`` and ``capture``, all at the
       partition entry latches (``scan_in[3]`` into ``scan_entry_0_3/D`` and the like)
   * - clocks (32 of 39), OPEN
     - entry latches up to 193.0 ps from clk_core's port register mean at SS (61 of 987 port
       registers over 50 ps); clk_link 72.5 ps (16 of 524 over 62.5 ps); 42 of 14,159 register
       clock pins over 60 ps of slew at TT, worst 121.4 ps, all entry latches. The gate groups
       split by width (a381031) took the slew misses from 3,240 pins in top-11 to these 42
   * - electrical (9 of 19), OPEN
     - 772 pins over the 320 ps slew limit at SS (445 at TT, 471 at FF), worst at the response
       merge's centre (``g_rsp_merge[0].u_centre/_255_/A``, 0.79 ns) and the first segment of
       trunk 7 (0.69 ns); ``port_buffers``: clk_core meets logic with no buffer
   * - lvs (6 of 7), FAIL
     - one short, VSS to ``net23109``
   * - routing (4 of 6), FAIL
     - the two router markers of ``net23109`` on M6 at (420.552, 241.808) um, and the same short
   * - goals (3 of 4), record (0 of 1), FAIL
     - the goals were met (accept rates 100% and 100%, read latency 8 cycles) and the record
       written; each failed only on its pending row, which asked to be removed. Both rows are
       removed

DRC passed; its notes say that the deck ran on 422 of the die's 2,108 windows and that 563,992
markers in 16 rules that stock blocks break too were not judged, as in top-11. LVS and routing failed on the one net that top-13
left, which had no pending row; ``ceiba_spm:lvs`` and ``ceiba_spm:routing`` now stand for it.
With those rows and without the two stale ones, every failure of this run is on the pending
list, which would make the verdict OPEN; that was not run again. The figures recorded include
setup -0.16832 ns, hold -0.22648 ns, 49,043 cells at synthesis, 10,696 um2 of cell area,
1.786 m of wire and 166.39 mW.

Static timing here reads the partitions through their views, whose fault is described below,
so its slack and clock figures do not hold for paths through a partition pin; flat timing,
which reads the partition netlists, is the measure for those.

The project's own checks
------------------------

Each was run by ``make`` on the same databases, one after another, beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``scan-describe``
     - PASS: 71 chains of 924 to 940 flops (0.983 of the longest), 68 lockup latches, no
       fault; both damaged cases fail as they must. The committed ``scan/ceiba_spm.chains``
       had been written from an earlier top (69 lockups, 938 flops) and is renewed (c61fc07)
     - 19 s
   * - ``scan-shift``
     - PASS: the partition alone (7 chains, 941-bit patterns) and the top with the eight
       partition netlists (71 chains, 956-bit patterns) return both patterns on every chain;
       the swapped partition and the top with chain 8 on the wrong phase fail as they must.
       The top's Verilator build took 1,681 s
     - 1,924 s
   * - ``scan-entry-check``, ``xcheck``, ``bank-check``, ``handoff``
     - PASS each
     - 18 s together
   * - ``ir-check``
     - FAIL, functional: VDD 3.211% (partition 1.275% against its 0.75% share, top 1.937%
       against 2.25%), VSS 3.065% (1.335% and 1.730%). Shift passes: VDD 0.695%, VSS 0.697%.
       The partition's share is that of top-11; the top's part fell from 2.079% to 1.937%
     - 3,507 s
   * - ``flat-timing``
     - FAIL in every mode but shift at SS, below
     - 2,711 s

``cell-mix``, ``idle-power`` and ``top-check`` passed on this top in top-13.

Flat timing
-----------

``make flat-timing`` read the top's final netlist and SPEF and the partition's final netlist
and SPEF in each of the eight copies, one sta session for each mode and corner. Every driver
with a load had parasitics (816 drivers without a load, the partitions' dummy loads among
them)::

    mode     corner     setup         TNS failing      hold         TNS failing
    func     slow      -315.6   -700564.7    8572     -54.3     -2803.5     181
    func     fast       -97.1      -117.3       3    -108.8    -57086.1    2954
    shift    slow      1468.2         0.0       0       2.3         0.0       0
    shift    fast      2040.8         0.0       0      -6.1       -14.6       8
    capture  slow      1468.2         0.0       0     -32.8      -233.7      20
    capture  fast      2040.8         0.0       0     -23.3     -1049.4     200

The worst setup path at SS runs from a partition's response register into XR::

    clock network delay (propagated)                         1362.3   u_bank0/u_local_response/pop/CLK
    ...
    g_rsp_merge[0].u_centre/_255_/Y (OR2x6)       379.6    2245.8
    data arrival time                                        2321.7
    clock network delay (propagated)                         1031.5   u_local_xr.rsp_rdata[0]/CLK (+1000)
    slack (VIOLATED)                                         -315.6

The partition's register is clocked 331 ps after the top's. Mean register clock arrivals in
the functional mode at SS, midway between early and late (a diagnostic sta session on the same
inputs, not part of the flow)::

    top registers     9,271   mean 1119.0 ps   (tree stage estimate 1102.4)
    u_bank0 to 7      6,476   mean 1206.8 to 1286.4 ps
    partition clock buffer inputs (clkbuf_0_clk/A)   968.6 to 1046.4 ps (estimate 942.0 to 964.9)

So the partitions' registers lie 88 to 167 ps after the top's, where the tree stage had put
them 15 ps after. Two thirds of that is the partition's own insertion, about 240 ps from its
clock pin in flat timing against the 161.7 ps that the top took from the partition's view; the
rest is the trunks, whose routed delay varies by partition.

Three faults behind it
----------------------

**The partition's views had no wires.** ``views.tcl`` extracted the partition's parasitics and
wrote the timing model before the SPEF was read back, and OpenROAD's timer does not take the
extraction without ``read_spef``: the views session, with 85 ps of slew on the clock pin, read
the mean register arrival as 187.4 ps before the SPEF was read back and 241.7 ps after. The
models were therefore characterized without the partition's extracted wires. An sta session on the partition's final netlist and SPEF (slow corner, clock
propagated) reads the mean register arrival as 218.0 ps with an ideal clock edge and 241.7 ps
with 85 ps of slew on the pin, where the view's clock tree paths gave 133.6 to 189.7 ps.
Written again with the SPEF read back, the view's paths are 220.6 to 288.7 ps and its mean
arrival 241.7 ps. Its arcs change with it, for example::

    local_rsp_rdata[0], clock to output, smallest load   382.7 -> 509.0 ps
    remote_req_line[3], setup                             355.0 -> 329.2 ps

The top's own timing and its sign-off read the partition through these views, so both were
optimistic on every path through a partition pin; flat timing, which reads the netlists, was
not.

**The trunks' last buffers sat at the clock root.** ``cts.tcl`` moves the clock root's mux
cells to the root, finding each as the driver of its root gate's clock pin, but it did so after
building the trunks, when that driver is the trunk's last buffer. Those buffers were moved to
the root instead (``clock_trunk0_3`` at (337.3, 106.7) um, against (153.9, 134.7) um for
``clock_trunk0_2``), so that every trunk ran out to its partition and back, and its last
segment crossed about 300 um, which repair then buffered (``wire29458`` to ``wire29460`` on
trunk 0). The muxes stayed where placement had put them.

**The clock root's muxes are AO21x1.** The core mux ``_64244_`` drove 42 fF in the routed top,
with a slew of 671.5 ps at SS and 294.3 ps at FF, and a delay of 286 ps at SS.

A fourth cause, the spread of the trunks' routed delays against the estimate on which the tree
stage balances them (u_bank0 and u_bank7 late), is left for after these.

Trial to global route
---------------------

The fixes went into a trial top in its own build folder (``build/ceiba_spm-ck``, not part of
the flow): the partition's views written again by the new ``views.tcl`` (slow and fast), the
placement of a trial of the channel floorplan (``build/ceiba_spm-ch``, placed at +3.4 ps at SS,
hold +40.7 ps, against views without wires), and then the tree stage, its repair and the
global route of the new ``cts.tcl``. The port buffers and the electrical repair of the tree's
repair stage came after it and went into a second trial from the same placement
(``build/ceiba_spm-ck2``), below.

From the tree stage's log and ``cts_clock.rpt``, at SS::

    partition insertion at slow 241.7 ps (from spm_bank_slow.insertion; was 161.7 ps)
    trunks: 13 pads, pin arrivals 553.5 to 580.1 ps   (top-13: 942.0 to 964.9 ps)
    balance: core registers -208.6, then -12.9 ps from the partitions' registers
    clk_core registers 795.1 ps                        (top-13: 1,102.4 ps)
    FF: pins 307.4 to 327.0 ps, partition insertion 128.3 ps, clk_core registers 455.3 ps

Removing the trunks' return segments took about 390 ps out of every clock path at SS, and the
partitions now balance at FF as well as at SS. After the tree's repair (``cts.rpt``)::

    slow   setup WNS   -223.0 ps  TNS   -16235.3 ps  hold WNS      3.8 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     -1.3 ps
    hold buffers 5397, area 393.4 um2 (3.70% of cell area; top-13: 7,001, 4.77%)

Hold is met to within 1.3 ps, the entry latches included, where top-13 was left at -146.1 ps.
Setup reads worse than top-13's -150.7 ps, but the partition's arcs are now those of its
extracted wires: the worst paths run from the core reset register into the partitions'
``rst_n`` (-223.0 ps at ``u_bank0``) and from XQ's buses into ``u_bank3`` and ``u_bank7``, as
before. At global route (``grt.rpt``, 362 overflowing gcells against 525 in top-13, now in the
spine at x = 295 and 374 um rather than across a partition)::

    slow   setup WNS   -253.2 ps  TNS   -52535.8 ps  hold WNS    -18.3 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS    -36.6 ps

The stage's own timing on the global route's parasitics (an OpenROAD session on
``grt.odb``, not part of the flow) puts the partition clock pins at 570.6 to 638.7 ps and the
core registers at 832.6 ps at SS. With the partition's 241.7 ps the partitions' registers lie
at about 837 ps on average, so the balance made on placement estimates still holds at global
route, within about 5 ps on average and with ``u_bank4`` 43 ps later than the rest.

A flat timing session on that global route (the trial's netlist, a SPEF written by
``estimate_parasitics -global_routing -spef_file``, and the partition's final netlist and SPEF
in each copy; a diagnostic, not the flow's ``flat-timing``) disagreed: it put the partitions'
registers 717.3 to 773.0 ps against the top's 827.5 ps at SS, and read setup -461.8 ps and
hold -100.0 ps (FF). Point by point on trunk 0, the two agree at the trunk's first buffer
(217.3 and 216.2 ps) and at the register root (437.8 and 435.6 ps), but the trunk's last
buffer is 91 ps earlier in the flat session (325.2 against 416.2 ps), so the written estimate
SPEF and OpenROAD's own estimate differ on the long trunk segments. Which one the routed
trunks follow was not measured. On the routed top of 1ece357, OpenROAD's own global route
estimate had put the partition pins within -20 to +42 ps of their routed flat arrivals (and
69 ps early at ``u_bank0``, behind the AO21 core mux), and the core registers 7 ps late. Flat
timing on the routed trial, and if needed a balance measured again on routed parasitics, are
the next steps; the estimate SPEF is not used as evidence here.

Second trial: port buffers and electrical repair
------------------------------------------------

``build/ceiba_spm-ck2`` took the same placement and partition views through the tree stage of
bd2c65b, which adds a BUFx12f at each of the seven clock ports (``clock ports: 7 port
buffers``), and the repair stage of ca4b041. Its first run of the repair stage stopped in
``repair_design`` on a net into the core mux's test mode pin::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_64244_/A2' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net29674

The stage now holds the 19 signal nets into the fixed clock root cells during that repair,
which then buffered 388 nets in 28 s (522 buffers) and left none over its 25% margin. Results::

    tree:   pads 14 on the trunks, 7 for the core balance; clk_core registers 815.8 ps,
            partition registers 808.0 ps at SS
    repair: slow setup -229.7 ps (TNS -18,734.6), hold +9.4 ps; fast hold +0.7 ps
            hold buffers 5,491, 3.72% of cell area; 22 pins over the slew limit on placement
            estimates, worst 386.7 ps in the response merge (482 ps in the first trial)
    global route: 422 overflowing gcells; slow setup -275.2 ps (TNS -48,019.7), hold -18.9 ps;
            fast hold -35.1 ps

The worst setup paths are now the core reset into the partitions' ``rst_n`` (-229.7 ps after
repair, -275.2 ps at global route, at ``u_bank3``) and XQ's buses into ``u_bank3``, whose
pin's setup in the new view is 331 to 338 ps at SS behind 241.7 ps of insertion: the
reset synchronizer's one register drives all eight partitions and the top. With setup 275 ps
short at global route, the trial was not routed.

What this pass leaves
---------------------

- The top has not been rebuilt with these fixes by ``make``: its views, floorplan and every
  later stage change, and the routed top in the build folder is still that of 1ece357, on
  which the sign-off above ran.
- The partition-bound interface paths (reset, XQ's buses, the home agent's epochs, the
  response buses back to XR) miss by up to 275 ps at global route now that the partition's
  views carry its wires. One register per partition for the reset, and XQ's bus registers
  split by row, are RTL changes that these reports would name; neither is made.
- The balance of the trunks against the top's tree on routed parasitics is not measured on a
  top with the fixed trunks.


Rebuild by make with the fixes
------------------------------

The routed top of 1ece357 was kept aside (``build/ceiba_spm-1ece357``, not a make target), and
``make top-grt`` was started at b385057 on the same build folder. It wrote the partition's views
again (``views: slow mean register clock arrival 241.70 ps``) and built the top from the kept
synthesis through floorplan (1,504 channel rows removed), power grid, scan and placement
(23:01 to 23:29). Placed, with ideal clocks (``place.rpt``)::

    slow   setup WNS    -29.3 ps  TNS      -37.9 ps  hold WNS     38.0 ps
    fast   setup WNS    118.9 ps  TNS        0.0 ps  hold WNS     -5.0 ps
    -29.3   4  u_core_reset.rst_n$_DFF_P_/QN   u_bank3/rst_n
     -8.6   4  u_core_reset.rst_n$_DFF_P_/QN   u_bank7/rst_n

With the partition's arcs now carrying its wires, the core reset into the far partitions is
the one path that misses at placement, and XQ's buses into ``u_bank3`` follow within 10 ps
of the period.

The tree stage (23:29 to 23:44) and its repair (to 23:54), from their logs and reports::

    trunks: 7 pads, pin arrivals 459.5 to 483.4 ps
    balance: core registers -181.0, -17.3, then +14.6 ps from the partitions' registers
    clk_core registers 728.5 ps at SS, 398.5 ps at FF (top-13: 1,102.4 and 558.8 ps)
    electrical repair: 518 slew violations, 548 buffers in 419 nets, 100 resized
    slow   setup WNS   -209.7 ps  TNS   -10940.7 ps  hold WNS    -26.7 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS    -21.5 ps
    hold buffers 4,162, 303.4 um2 (2.83% of cell area; top-13: 7,001, 4.77%)
    40 pins over the slew limit on placement estimates, worst 371.5 ps in the response merge

Every setup miss of more than 142 ps runs from the core reset register into a partition's
``rst_n`` or from XQ's buses into ``u_bank3``. Hold repair started from 1,965 failing
endpoints and stopped with -26.7 ps left at an entry latch (``scan_entry_2_4/D``, RSZ-0064), against
-146.1 ps in top-13. The global route (to 00:27) left 362 overflowing gcells to the detailed
router (525 in top-13) and reads (``grt.rpt``, ``grt_paths.rpt``)::

    slow   setup WNS   -241.6 ps  TNS   -34539.4 ps  hold WNS    -32.0 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS    -23.2 ps
    -241.6   5  u_core_reset.rst_n$_DFF_P_/QN     u_bank3/rst_n
    -240.6   6  u_remote_xq.bus_op[0]$_DFF_P_/QN  u_bank3/remote_req_op[0]

With setup 242 ps short, this top was not routed. The grt database stays in the build folder
for the next pass, whose first items are the interface paths above.

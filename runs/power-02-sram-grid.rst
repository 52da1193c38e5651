power-02: the partition's grid at the SRAM row
==============================================

The partition's functional static drop at 1.25 times the workload's power was 1.275% (VDD)
and 1.335% (VSS) in ``make ir-check`` on the routed partition of top-14, against its share of
0.75% (4.7 mV). Shift passed at 0.211% and 0.252%. This run finds where that drop sits in the
grid and changes ``flow/spm_bank/pdn.tcl`` there. The floorplan is unchanged.

Cause
-----

We repeated the partition part of ``make ir-check`` (``scripts/power/ir_drop.tcl``, activity
of ``u_bank7``, extracted wires, fed every 10.8 um along the M6 pins) on a copy of that
``final.odb``. It gave the same worst drops, 8.03 mV (VDD) and 8.41 mV (VSS)::

    Worstcase IR drop: 8.03e-03 V
    Percentage drop  : 1.27 %

The voltage files show that the worst nodes are not in the SRAMs but at the row ends that
face them. Away from those row ends no standard cell drops more than 2.4 mV (VDD) or 2.6 mV
(VSS), mostly clock tree buffers. At the row ends it reaches 8.4 mV:

.. list-table::
   :header-rows: 1

   * - Node
     - VDD (mV)
     - VSS (mV)
   * - ``u_sram_data3/u_sram_data3_u_macro_clock_buffer5720`` (BUFx12f, top row, channel B)
     - 8.03
     - 8.42
   * - ``u_sram_data1/..._clock_buffer5718`` (top row, channel A)
     - 7.11
     - 7.50
   * - ``u_sram_data0`` and ``u_sram_data2`` clock buffers (top rows)
     - 5.19 and 4.26
     - 4.97 and 4.03
   * - ``clkbuf_leaf_74_clk`` (row end at 130.5, 60.75 um, channel B)
     - 4.00
     - 3.67
   * - SRAM terminals (``u_macro``), worst to best
     - 4.18 to 2.98 (``u_sram_check`` worst)
     - 3.61 to 3.19
   * - worst standard cell elsewhere
     - 2.35
     - 2.61

The SRAMs' clock pins are at the top of their pin edges, so the tree stage puts each SRAM's
clock buffer (a BUFx12f) at the end of the top row beside it. The rows stop 2 um short of each
SRAM, and the regular M5 pairs at 5.4 um fall where they may, so a row end can lie up to 5.3 um
past the last strap that crosses it (130.97 um against the strap at 125.7 um in channel B).
That rail is fed from one side only, through M1 and M2 at 0.018 um, and the clock buffer draws
its current along it. The strap inside the keep-out (131.1 um) crosses no rail there.

The SRAMs' own drop, 3 to 4.2 mV, was the second cause. Their supply pins are M4 bars across
the macro, 55 of each net, and only the core's M5 straps at 5.4 um reached them, three of each
net over a 256x64 and one or two over the 256x32.

Fix
---

``flow/spm_bank/pdn.tcl`` now draws two things more. The M6 straps, which are the supply pins
that the top lands on, are unchanged.

- A pair of M5 straps (0.12 um, 0.072 um apart, as the core's) over every row end that faces an
  SRAM, 0.2 um inside the row. It is placed from the SRAM outlines and the 2 um keep-out, and
  moves clear of a regular pair that is too close, or is left out where a regular pair already
  covers the row ends. SRAMs that stand back to back get none between them. On this floorplan
  there are six pairs, at both sides of channels A, B and C.
- A macro grid for each SRAM with its own M5 pairs at 1.08 um, offset so that every strap lies
  over the bars' whole length, joined to every bar (M4 to M5) and to the core's M6 straps (M5
  to M6). That is 16 pairs over a 256x64 and 8 over the 256x32, against 3 and 1 to 2 before.

We judged the change first on the same netlist, by drawing the new grid on a copy of the
routed ``final.odb`` and running the same analysis with the same activity. That separates the
grid from any change of placement:

.. list-table::
   :header-rows: 1

   * - Same netlist, ``final.odb`` of top-14
     - Old grid
     - New grid
   * - functional VDD
     - 8.03 mV, 1.275%
     - 3.33 mV, 0.529%
   * - functional VSS
     - 8.41 mV, 1.335%
     - 3.32 mV, 0.527%
   * - shift VDD
     - 0.211% (``make ir-check``)
     - 0.89 mV, 0.141%
   * - shift VSS
     - 0.252% (``make ir-check``)
     - 0.83 mV, 0.131%
   * - worst node, functional
     - SRAM clock buffers at the row ends
     - ``u_sram_check`` (VDD and VSS)
   * - SRAM terminals, VDD
     - 2.98 to 4.18 mV
     - 1.59 to 3.33 mV
   * - worst standard cell, VDD
     - 8.03 mV (row end)
     - 2.27 mV (``u_wcb``, under the 256x32)

The top rows now read 1.4 mV at most, and no row end stands out any more. The 256x32 stays the worst node, since it draws 2 mW
over half the width of a 256x64, and most of what is left is in the M6 straps above it. More
M6 would take it to about 1.9 mV (a trial with the M6 pitch at 2.7 um gave 2.03 mV on VDD), but
that changes the pins that the top lands on, so it was not taken.

Rebuilt partition
-----------------

``make bank-final`` then rebuilt the partition from the power grid stage (the synthesized
netlist and floorplan are those of top-14). The partition RTL is being revised in parallel, so
the grid takes nothing from the cells but the SRAM outlines and the keep-out.

The router ended clean, in 87 minutes against 82 before::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:48:13, elapsed time = 01:27:02, memory = 10253.06 (MB), peak = 12155.37 (MB)

Global route had no overflow, with 5.5% fewer M5 resources than before (326,425 against
345,605). After iteration 0 the router had 10,621 markers (10,056 before). The routed wire
is 205,453 um (204,894), of which 19,453 um on M5 (18,341), with 370,104 vias (367,815).

Timing of the routed database, extracted, in sign-off's modes (``report_timing.tcl`` with
``REPORT_PARASITICS=extracted`` on each ``routed.odb``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func, SS
     - +55.0
     - +64.3
     - -15.4
     - -15.2
   * - func, FF
     - +194.7
     - +194.2
     - -11.5
     - -11.4
   * - shift, SS
     - +9065.2
     - +9071.1
     - +14.6
     - +13.9
   * - shift, FF
     - +9200.6
     - +9199.6
     - +5.2
     - +4.7

The functional hold misses are on the input ports into the landing registers
(``local_req_wdata[0]`` into ``u_local_queue``) in this report, and they are the same before
and after.

The IR figures of the rebuilt ``final.odb`` need the workload's activity, and the dump of
``make ir-check`` names the cells of the top-14 partition. The pins of synthesized cells keep
their names, so their lines were taken over as they are (112,081 pins). The cells that the flow
adds (repair, hold and clock buffers) are named afresh on each run, so each of their pins took
the activity of its net (16,568 pins), and 2 pins were left to the tool. Applied to the
top-14 database, the same mapping gives back its 24.4 mW and 8.03 mV exactly. Then
``scripts/power/ir_drop.tcl`` ran on a copy of the rebuilt database with that file:

.. list-table::
   :header-rows: 1

   * - Workload, rail
     - top-14 partition, ``make ir-check``
     - Rebuilt partition
     - Partition share
   * - functional, VDD
     - 8.03 mV, 1.275%
     - 3.64 mV, 0.578%
     - 0.75%
   * - functional, VSS
     - 8.41 mV, 1.335%
     - 3.47 mV, 0.551%
     - 0.75%
   * - shift, VDD
     - 0.211%
     - 0.86 mV, 0.136%
     - 0.75%
   * - shift, VSS
     - 0.252%
     - 0.86 mV, 0.137%
     - 0.75%

Both workloads drew the same power as before (24.4 mW and 6.54 mW at 1.25 times). The worst
node is now a clock tree buffer under the 256x32 and its 256x64 neighbour
(``clkbuf_5_26__f_clk`` at 92.0, 53.2 um, 3.64 mV), then the 256x32 itself (3.33 mV). The top
rows of the channels read 1.4 mV at most. The old grid drawn on the rebuilt database gives
8.05 mV (VDD) and 8.44 mV (VSS) at the top row end of channel B again, and 3.78 mV at that clock
buffer, so the buffer's drop is its own and not a new weak spot of the grid.

We ran sign-off's layout and deck checks on the rebuilt partition in a folder of its own::

    signoff run signoff/spm_bank.toml -D build=BUILD --only grid,ir,drc,routing -j 4 --out OUT

with BUILD the rebuilt partition's folder. All four passed. Its own lines::

    PASS  grid         7 of 7 items passed, 90 s
    PASS  routing      6 of 6 items passed, 805 s
    PASS  ir           2 of 2 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 1249 s
            note: the deck ran on 36 of the die's 176 windows; --seed draws others
            note: 13592 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL spm_bank (not signed off): 4 passed; not run: ...

The routing check found no router marker, and the deck no judged one (13,592 markers of the
13 stock rules, against 13,891 on the first route of bank-08). Sign-off's own drop, at the workload's power and fed over
the whole M6 pin shapes, fell from 0.272% (1.716 mV, same command with ``--only grid,ir`` on
the top-14 partition) to 0.097% (0.613 mV), against its limit of 0.6%.

With the top's share of top-14 unchanged (1.937% and 1.730%), the functional sums would come
to about 2.52% (VDD) and 2.28% (VSS) of the 3% limit.

Not checked
-----------

- ``make ir-check`` itself was not run, since it needs the top's database and a new dump of
  both netlists. The figures above are the partition part of that target, run by hand on the
  databases named, and the rebuilt one rests on the mapped activity. The levels' sum in
  ``make ir-check`` will move by the partition's change alone, as the top's share does not
  see inside a partition.
- The M6 pins are unchanged, so the top's grid, which lands its M7 straps on them, and the
  partition's abstract keep their supply pins. The top was not rebuilt on the new partition.
- The worst node depends on where the tree stage puts its buffers, so it will move with the
  revised RTL. The grid itself only follows the SRAM outlines.
- The deck ran on 36 of the die's 176 windows, as sign-off draws them, not on the whole GDS.
  LVS, the timing checks and the rest of sign-off were not run on the rebuilt partition.
- All figures are estimates in the sense of power-01: the SRAMs draw fixed figures and the
  standard cells come from OpenSTA at SS.

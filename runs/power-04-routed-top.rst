power-04: static IR and idle power on the routed top
====================================================

``make ir-check``, ``make cell-mix`` and ``make idle-power`` ran on 7205d0b with the partition's
final database of bank-13 and the top's routed database of top-19 (``routed.odb``, before its
ECO), the latest stage of the top in the build cache. Both levels' wires are extracted from the
routed layout, so the top's figures are no longer estimates from placement. Every instance
draws 1.25 times its power::

    functional VDD spm_bank   0.498% of at most 0.75% (power 24.30 mW) PASS
    functional VDD ceiba_spm  1.984% of at most 2.25% (power 231.00 mW) PASS
                   worst instance clkbuf_5_22_0_clk_core_registers 12.548 mV (1.992%) at (337.72, 153.63) um
    functional VDD together  2.483% of at most 3.00% PASS
    functional VSS ceiba_spm  1.857% of at most 2.25% (power 231.00 mW) PASS
                   worst instance clkload15 11.656 mV (1.850%) at (337.58, 153.90) um
    functional VSS together  2.381% of at most 3.00% PASS
    shift      VDD together  0.726% of at most 3.00% PASS
    shift      VSS together  0.679% of at most 3.00% PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - power-03 (top at global route)
     - power-04 (top routed)
   * - functional drop, VDD, slice
     - 2.308%
     - 2.483%
   * - functional drop, VSS, slice
     - 2.270%
     - 2.381%
   * - shift drop, VDD and VSS, slice
     - 0.648%, 0.617%
     - 0.726%, 0.679%
   * - top's idle power, share of busy
     - 13.29%
     - 13.20%
   * - worst partition's idle power
     - 4.22%
     - 4.22%
   * - hold buffers, top, share of cell area
     - 2.25%
     - 3.06% (4,567 cells)
   * - SLVT share, both levels
     - 0%
     - 0%

The top's worst instances moved to the channel at x = 337 um, where the tree stage puts the
last level of the core register tree and its clock loads together (top-19). The drop maps in
``runs/ir_spm_bank.png`` and ``runs/ir_ceiba_spm.png`` were renewed by ``make ir-pictures``.

Not measured: the ECO of top-19 adds about 9,500 hold buffers, which this database does not
hold, and the final database with fill has not been built, so the check still has to run
on the top's final database.

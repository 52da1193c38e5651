power-03: static IR and idle power of revision 1
================================================

``make ir-check`` (with ``make cell-mix``) ran on the partition's final database of bank-13
(signed off) and on the top's global route of top-18, the latest stage of the top built by
``make``. The partition's wires are extracted; the top's are estimated from placement, so the
top's figures are estimates. Every instance draws 1.25 times its power. The worst instance is
new in this check (from the analysis' own voltage files), and so are the drop maps,
``runs/ir_spm_bank.png`` and ``runs/ir_ceiba_spm.png`` (``make ir-pictures``)::

    functional VDD spm_bank   0.498% of at most 0.75% (power 24.30 mW) PASS
                   worst instance u_sram_check/u_macro 3.142 mV (0.499%) at (84.15, 80.11) um
    functional VDD ceiba_spm  1.810% of at most 2.25% (power 228.00 mW) PASS
                   worst instance input565 11.414 mV (1.812%) at (670.84, 148.77) um
    functional VDD together  2.308% of at most 3.00% PASS
    functional VSS together  2.270% of at most 3.00% PASS
    shift      VDD together  0.648% of at most 3.00% PASS
    shift      VSS together  0.617% of at most 3.00% PASS

.. list-table::
   :header-rows: 1

   * - Functional drop, VDD
     - top-14 (1ece357, routed)
     - power-03
   * - partition
     - 1.275%
     - 0.498%
   * - top
     - 1.937%
     - 1.810% (estimate)
   * - together
     - 3.211%
     - 2.308%

The partition's share fell with the grid of power-02 over the SRAMs. The top's worst points
lie along the middle of the spine and at the local port's input buffers on the east edge.

Idle standard-cell power from the same run: the worst partition copy 4.22% of its busy power
and the slice 13.29%, against 15%. Cell mix: SLVT 0% at both levels, hold buffers 4.20% of the
partition's cell area and 2.25% of the top's.

Not run: the check on a routed top of revision 1, which does not exist yet.

power-01: first static IR drop of both levels
=============================================

The IR target is a static drop of at most 3% of 0.63 V per rail, at 1.25 times the power of
each peak workload. The partition and the top drops add, so the partition is held to 0.75%
(4.7 mV) and the top to 2.25% (14.2 mV). ``make ir-check`` runs OpenROAD's
``analyze_power_grid`` on each level, for both rails and both workloads, and then adds the two
levels' worst drops.

How the figures are made
------------------------

Every instance is given 1.25 times its power with ``set_pdnsim_inst_power``:

- Standard cells: OpenSTA's power at SS under the workload's activity.
- SRAMs: 3 mW for each 256x64 and 2 mW for each 256x32 in the functional case, 0.1 mW each
  in shift.
- Partitions at the top: their copy's standard-cell power in the busy window (from
  ``make idle-power``) plus their five SRAMs in the functional case, and in shift the
  partition's own shift power plus 0.5 mW.

The two workloads are set up as follows.

- Functional: the busy window of the bench's workload, dumped from the netlists as for the
  idle target. The partition takes the copy that drew the most (``u_bank4``).
- Shift: every pin on a clock net toggles at 100 MHz and every other connected pin once a
  cycle. This is the alternating pattern with every flop toggling, and it bounds the logic
  between the flops. The four clock phases do not change the mean power. OpenSTA's own
  propagation from the flops was tried first and gave 8.0 mW for the partition, because it
  sums toggle rates through the ECC trees to several toggles a cycle, which a zero-delay
  shift cannot have. The bound gives 5.1 mW.

The top is fed at its bumps as ``signoff/ceiba_spm.bumps.toml`` gives them: a 50 um
checkerboard of VDD and VSS pads, each pad fed as three points on each of the two M9 straps of
its net under it. The partition is analysed alone and fed on its M6 supply pins, at a point
every 10.8 um along each pin, which is the pitch of the top's M7 straps of one net that land on
them. M8 and M9 are given 8.4e-3 and 8.9e-3 with ``set_layer_rc``, without which the analysis
stops (PSM-0021). The drop at the sources is zero, so the package and bump resistance are not
counted.

Supply pins left open at the top
--------------------------------

The first top run reported a total power of 181 mW where the instances had been given 197 mW.
The voltage report listed 38,457 instances, against 56,168 standard cells. The 29,022 cells
that were missing have their ``VDD`` and ``VSS`` pins on no net: 12,735 scan flops, 16,274
buffers from placement repair and 13 lockup latches. They were all added after the power grid
stage, and ``global_connect`` was not run again. ``analyze_power_grid`` leaves such instances
out without a warning, so the check now stops on any supply pin that is on no net.

With that rule the top fails on ``build/ceiba_spm/placed.odb`` before any analysis::

    Error: ir_drop.tcl, 27 58044 supply pins on no net, first place34184/VDD

To have a figure for the top all the same, we ran the same analysis on a scratch copy of that
database with ``global_connect`` applied. Those figures are marked below.

Results
-------

Databases ``build/spm_bank/placed.odb`` (07:09) and ``build/ceiba_spm/placed.odb`` (07:53).
Drops in % of 0.63 V, at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - Workload
     - Rail
     - spm_bank (at most 0.75%)
     - ceiba_spm (at most 2.25%), connected copy
     - Together (at most 3%)
   * - functional
     - VDD
     - 1.05 (6.61 mV) FAIL
     - 2.25 (14.2 mV) FAIL
     - 3.30 FAIL
   * - functional
     - VSS
     - 1.02 (6.45 mV) FAIL
     - 1.98 (12.5 mV)
     - 3.01 FAIL
   * - shift
     - VDD
     - 0.61 (3.84 mV)
     - 1.73 (10.9 mV)
     - 2.34
   * - shift
     - VSS
     - 0.40 (2.53 mV)
     - 1.81 (11.4 mV)
     - 2.21

The power that the analysis drew, at 1.25 times: partition 22.2 mW functional (3.80 mW of
cells and 14 mW of SRAMs, before the factor) and 7.1 mW in shift, top 197 mW functional and
76.8 mW in shift.

The partition fails in the functional case. Its worst node is the 256x32 SRAM
(``u_sram_check/u_macro``, 6.6 mV), and the worst standard cell sits at 3.6 mV, so most of the
drop is the 14 mW of SRAM current reaching the SRAMs' M4 supply bars through the M5 straps. The
top's functional VDD drop is 14.2 mV against a limit of 14.175 mV, as far as the three digits of
the report show. Both levels together exceed 3% on both rails in the functional case, and pass
in shift.

Bad input
---------

``tests/cases/power/one_bump.py`` keeps only the first bump of each rail (six source points)::

    python3 tests/cases/power/one_bump.py signoff/ceiba_spm.bumps.toml build/power-check/fault/one_bump.toml
    make ir-check POWER_BUMPS=build/power-check/fault/one_bump.toml POWER_WORK=build/power-check/fault2 \
      POWER_ACTIVITY=build/power-check/activity

The top database still had its supply pins open, so this target stopped there, as above,
before it reached the sources. The same analysis on the connected copy, with the one-bump
file, gave a worst VDD drop of 726 mV (115%) against 14.2 mV with all bumps. A top database with
its supply pins connected is needed to see ``make ir-check`` fail on the sources themselves.

Earlier, on the top's scan database (no placement), the target failed in the analysis itself::

    [ERROR PSM-0069] Check connectivity failed on VDD.

Open
----

- All figures are estimates: the wires come from placement, no clock tree is built, and the
  SRAMs draw the fixed figures above.
- The routed path (extraction) has not run, since no routed database existed.
- The partition's current is not spread over its area at the top: each copy draws through the
  pins of its abstract, so the top sees no drop inside a partition, which the partition's own
  analysis covers.
- The top figures come from the copy of ``build/ceiba_spm/placed.odb`` (07:53) that the
  activity step took. The top's placement was started again at 08:41 and removed that file, so
  ``make ir-check`` could not be repeated on it.
- The first top shift run stopped after its VDD analysis with a Tcl error, because the script
  was edited while it ran. It was repeated on the connected copy only.

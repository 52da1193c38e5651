power-01: first cell mix of both levels
=======================================

``make cell-mix`` reads each level's database and counts its standard cells, leaving out the
macros (SRAMs, and the partitions at the top) and the physical-only cells (taps, fill, decap).
The SLVT share is a share of the cell count and must be at most 25%. The hold-buffer share is a
share of the standard-cell area and must be under 10%. Each level is judged on its final
database, or before that on its latest stage, and the report names the database it read.

Hold buffers are found by name. We checked the names that ``repair_timing -hold`` gave in the
bank's clock-tree database: they are ``hold<N>`` after the module path of the load, for example
``u_local_queue/hold311`` and ``u_remote_queue/hold305``, and only about half are at the top of
the hierarchy. The check takes both forms.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Standard cells
     - Cell area (um2)
     - SLVT
     - Hold buffers
     - Verdict
   * - spm_bank
     - ``placed.odb``
     - 29,304
     - 4,456
     - 0 (0%)
     - 0
     - PASS
   * - spm_bank
     - ``grt.odb``
     - 32,634
     - 4,865
     - 0 (0%)
     - 2,331, 169.9 um2 (3.49%)
     - PASS
   * - ceiba_spm
     - ``placed.odb``
     - 56,168
     - 9,219
     - 0 (0%)
     - 0
     - PASS

Neither level loads SLVT Liberty in its flow (``ASAP7_USE_VT = RVT LVT``), so the SLVT share
stays at zero until that changes. The hold share of the placed databases means nothing yet,
since hold is repaired after the clock tree, and the report says so. The bank's global-route
database is the first with hold repair.

Bad input
---------

``tests/cases/power/damage_cell_mix.tcl`` writes a copy of the placed bank in which every third
cell is swapped to its SLVT twin and another third is renamed ``hold<N>``::

    openroad -no_init -exit tests/cases/power/damage_cell_mix.tcl
    make cell-mix POWER_BANK_DB=build/power-check/fault/cell_mix.odb

It failed with status 2 and printed::

    SLVT 10336 cells, 33.33% (at most 25%) FAIL
    hold buffers 10336, 1528.0 um2, 33.24% of area (under 10%) FAIL

A missing database fails too (``POWER_TOP_DB=build/ceiba_spm/none.odb`` gave
``cell-mix: ceiba_spm could not be judged``).

Open
----

- Not run on routed or final databases, which did not exist yet.
- The flow's own cell report (``report_cell_shares``) matches only ``hold<N>`` at the top of the
  hierarchy, so it counts about half of the bank's hold buffers.

power-01: first idle power of both levels
=========================================

The idle target compares standard-cell power in two windows of the bench's workload run. The
busy window is the full load (back-to-back partial writes over all banks from both ports), and
the idle window has the clocks running and no requests, after the write-combining buffers have
drained. The bench prints both windows as ``FIGURE busy_start_ns``, ``busy_end_ns``,
``idle_start_ns`` and ``idle_end_ns``. Idle must be at most 15% of busy, at SS, for every
partition copy and for the slice as a whole.

How the figures are made
------------------------

``make idle-power`` runs three steps.

- ``scripts/power/activity.py`` copies both databases, writes their netlists, and builds the
  bench around them in Verilator with cell models read from the kit's TT Liberty (the clock gate
  has a model of its own) and the SRAM models in ``sim/``. A first run must end with
  ``BENCH PASS`` and gives the windows. Each window is then run again with a SAIF dump of the
  netlists' nets, through ``scripts/power/power_harness.sv``, and the run must print the same
  window figures. Every connected pin of a standard cell takes its net's toggle rate and duty.
- ``scripts/power/power.tcl`` loads the SS Liberty, a copy of the database and the wire
  parasitics, applies one activity file at a time and reports power. Before routing the wires
  are estimated from placement with the platform's layer values. A routed or final database is
  extracted with the platform's rules instead.
- ``scripts/power/idle_power.py`` adds the sequential, combinational and clock groups, which
  leaves out the SRAMs and, at the top, the partitions as macros. Each partition copy is
  evaluated on the partition's own netlist with its own activity, and the slice figure is the
  top's cells plus all eight copies.

Two choices differ from a plain ``read_saif``:

- No clock is defined in the power session. OpenSTA gives every pin of a clock network the
  clock's own activity, which would overwrite the dumped activity behind the gates, and the
  gated clocks are what the idle target is about.
- Only nets are dumped, and the pins take their activity from them. Dumping the cell ports as
  well made a 50 minute build. The dump names need no '/' handling this way, although the
  databases hold names such as ``g_decode[0].u_decode/_211_``.

Verilator counts the time before the dump starts as low, and a signal that is high when the dump
starts gets one toggle for it. The duty is therefore taken as the high time over the window, and
the extra toggle is removed from signals that stay high through the window. A signal that
toggles may keep one extra toggle per window.

Results
-------

Databases ``build/spm_bank/placed.odb`` (07:09) and ``build/ceiba_spm/placed.odb`` (07:53).
Windows from the netlist run: busy 538.9 to 3,549.9 ns, idle 23,838.9 to 25,838.9 ns. Power in
mW at SS (0.63 V, 100 C), standard cells only.

.. list-table::
   :header-rows: 1

   * - Part
     - Busy
     - Idle
     - Idle leakage
     - Idle share
   * - ``u_bank0`` to ``u_bank7``, each
     - 3.733 to 3.795
     - 0.166 to 0.167
     - 0.166 to 0.167
     - 4.38% to 4.46%
   * - top cells
     - 15.683
     - 0.659
     - 0.215
     - 4.20%
   * - slice (top and eight copies)
     - 45.717
     - 1.991
     -
     - 4.36%

From ``build/power-check/idle/result.txt``::

    spm_bank: worst copy u_bank1 idle 4.46% of busy (at most 15%) PASS
    ceiba_spm: idle 4.36% of busy (at most 15%) PASS
    note: wires estimated from placement, so these figures are estimates

Both levels pass with a wide margin. In the idle window every bank's root gate is closed, so the
banks draw leakage alone. The top's idle power is mostly the link and AHB domains and the core
logic ahead of the root gates, which keep their clocks. Both windows are estimates, because the
wires come from placement and no clock tree is built yet.

Bad input
---------

``tests/cases/power/idle_as_busy.py`` writes a copy of the activity summary in which the idle
window points at the busy window's files::

    python3 tests/cases/power/idle_as_busy.py build/power-check/activity build/power-check/fault/activity
    make idle-power POWER_WORK=build/power-check/fault

It failed with status 2, every copy and the slice at 100%::

    spm_bank: worst copy u_bank0 idle 100.00% of busy (at most 15%) FAIL
    ceiba_spm: idle 100.00% of busy (at most 15%) FAIL

Open
----

- The routed path (extraction with ``rcx_patterns.rules``) has not run, since no routed database
  existed. ``make signoff`` will be its first run.
- The windows come from the netlist run, so they can differ from an RTL run of the same bench
  when the RTL is ahead of the databases. On this run the idle window started 23,838.9 ns into
  the netlist run.
- The first netlist build takes about 11 minutes, and the whole step about 17.

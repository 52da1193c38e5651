top-11: the top of top-09 routed, and its first full sign-off
==============================================================

The top of top-08 and top-09 (RTL at 3c91adf, flow at cddad12, 80 um XQ region, no repair
after global route) finished its detailed route, and was taken through fill, GDS and a full
``signoff run`` as a trial of the stages after routing. Its RTL predates the changes of top-10,
so its timing figures are those of the old RTL. What the trial found in the flow and in the
configuration was mended before the top of top-10 reached the same stages (top-12).

Detailed route
--------------

The route of top-09 was started again from the same global route on eight threads. It
repeated the first iteration exactly (22,323 violations) and ended after nine iterations with
none, in 5,366 s::

    iteration   0       1      2     3    4    5    6    7    8
    violations  22,323  3,271  1,852 55   19   12   1    1    0

Fill and GDS took five minutes. The GDS holds the eight partitions from the partition's GDS.

Sign-off
--------

``signoff run signoff/ceiba_spm.toml -j 4`` on that layout (``--out
build/signoff/ceiba_spm.full``). The checks below had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, structure, design, bench, coverage, grid, lvs, placement, macros, gatesim,
       power, parasitics, corners, mutants
     - PASS
     -
   * - equiv
     - FAIL, 56 of 5,320 macro inputs
     - the partitions' ``scan_in`` pins, which scan insertion moves from the top's ports to the
       entry latches, were not listed as rewired
   * - crossings
     - FAIL, 3 items
     - bit 1 of each partition's response op is tied low inside the partition and has no arc
       in its timing model, so it reads as asynchronous; an entry for the scan lockup latches
       matched nothing that earlier entries had not taken
   * - rtl
     - FAIL, 2 items
     - 104 registers of the RTL have no partner in the netlist (``u_home_agent.bus_age_q`` of
       port 0, among others), and the register comparison fails from them; the macro inputs
       fail as in equiv. The synthesized netlist dates from one minute after the last RTL
       commit of its branch, so it may also have been built from an older tree
   * - electrical
     - FAIL, 18 of 19 items
     - 518 pins over the slew limit at SS, worst on the core trunk (``clock_trunk7_0/A``,
       0.81 ns) and the response merges; no repair ran after global route
   * - slack
     - FAIL, 14 of 45 items
     - setup -482.1 ps at SS (the root gate enable of top-08), hold up to -84.2 ps at FF on
       XQ's bus into the partitions and -133.9 ps in the test modes on the AHB-to-core
       shadow words; no repair ran after global route

The netlist reader of equiv and power first stopped on a net named like an instance
(``clock_pad030458``), which the tree stage had given to a balance pad and its output net.
The final stage now renames such nets, and the tree stage gives its pads' nets names of
their own (e7381af).

Not reached
-----------

The run was still in its DRC, IR, routing, clock, constraint and record checks when this
record was written, and those results are not given here.

Picture
-------

``runs/ceiba_spm.png`` is the routed top of this record, drawn from its final DEF by the
partition's picture script (``make top-picture``). The partitions show as their abstracts,
with the spine's wiring between the two rows.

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
build/signoff/ceiba_spm.full``) ran for 9,157 s and was then killed by the kernel for memory
(13 GB), while a CI run in a clean clone took the rest, before it had written its verdict. Its
results up to then, from its own lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, structure, design, bench, coverage, grid, lvs, placement, macros, gatesim,
       power, parasitics, corners, mutants, constrained, sdc, ir
     - PASS
     -
   * - antenna, rebuilt, frozen
     - N/A
     - the kit has no antenna rules; nothing is listed for the other two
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
   * - clocks
     - FAIL, 6 of 39 items
     - 3,240 of 14,132 register clock pins over 60 ps of slew at TT (worst 252.3 ps), and the
       partition entry latches, which the scan ports make port registers, up to 193.6 ps
       from the port registers' mean clock at SS (limit 50 ps)

DRC, routing, exceptions, levels, goals, faults and record had not reported when the run was
killed. They were started again in two runs of their own (``--only drc`` and ``--only
routing,exceptions,levels,goals,faults,record``). DRC passed there (3 of 3 items, 4,323 s on
eight workers). Its notes say that the deck ran on 422 of the die's 2,108 windows, and that
559,645 markers in 16 rules that stock blocks break too were not judged. In the other run,
routing (6 of 6 items, 7,108 s), exceptions (3 of 3) and levels passed, and faults was N/A
with no fault listed. Goals ended in ERROR there, since that run had no bench to measure the
accept rates and read latency from, so the goals were not judged on this top. Record ended in
ERROR because ``runs/signoff.csv`` has no row for ``ceiba_spm``: no full run with
``--record`` has completed on the top.

The netlist reader of equiv and power first stopped on a net named like an instance
(``clock_pad030458``), which the tree stage had given to a balance pad and its output net.
The final stage now renames such nets (871bb5b), and the tree stage gives its pads' nets
names of their own (e7381af).

Flat timing
-----------

``make flat-timing`` on the final netlists and the top's and partition's SPEF (all eight
copies linked), each mode at SS and FF::

    mode     corner     setup         TNS failing      hold         TNS failing
    func     slow      -482.1   -643252.1    6715     -55.8     -1327.0     113
    func     fast       -41.4     -2058.1     105    -128.3   -262311.9    6987
    shift    slow      1211.5         0.0       0    -109.2     -2115.9      45
    shift    fast      1902.9         0.0       0     -40.0      -391.2      42
    capture  slow      1211.5         0.0       0    -133.9    -16938.8     271
    capture  fast      1902.9         0.0       0     -46.3     -5478.4     303

Setup at SS agrees with sign-off. Flat hold at FF in the functional mode fails on 6,987
endpoints against sign-off's 1,078 with the partition's timing model, since the flat run
counts the endpoints inside the partitions. Which paths those are was not read from the
report.

Own checks
----------

On the final databases of this top and of bank-10: ``make top-check`` PASS (outline,
partitions, channels of 11.664 um, keep-outs, pin sides and layers, supply layers, M7 as the
top signal layer, 14,063 scan flops with every SE from ``scan_en``); ``make cell-mix`` PASS
(no SLVT, hold buffers 3.54% of the top's cell area); ``make idle-power`` PASS (worst
partition 3.69%, slice 10.15% of busy power); ``make scan-describe scan-shift`` on the final
databases PASS at both levels, and the damaged copies fail as designed; ``make handoff`` wrote
both levels' views with their manifests. ``make ir-check`` FAIL in the functional mode, with
the top's routed wires now in::

    functional VDD spm_bank   1.275% of at most 0.75%  FAIL
    functional VDD ceiba_spm  2.079% of at most 2.25%  PASS
    functional VDD together   3.354% of at most 3.00%  FAIL
    functional VSS together   3.051% of at most 3.00%  FAIL
    shift      VDD together   0.670% of at most 3.00%  PASS
    shift      VSS together   0.729% of at most 3.00%  PASS

Sign-off's own ir check passed on the same layout with its ideal supplies at the bumps.

Picture
-------

``runs/ceiba_spm.png`` is the routed top of this record, drawn from its final DEF by the
partition's picture script (``make top-picture``). The partitions show as their abstracts,
with the spine's wiring between the two rows.

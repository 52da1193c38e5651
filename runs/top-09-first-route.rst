top-09: the top's first detailed route
=====================================

The top of top-08, with the 80 um XQ region, was taken from its repaired tree (``cts.odb``)
through global route, detailed route, fill and GDS, and its views, on the partition of
bank-10. This is the first pass of the top through every stage, and its figures are the
starting point of the closure work, not a result.

Global route
------------

The stage's ten extra iterations left 200 overflowing gcells beside the two XQs, which the
stage now hands to the detailed router (up to 500)::

    M2   1787695   618785   34.61%   2 / 0 /  76
    M4   2234070   869083   38.90%   2 / 0 /  86
    M6   1565533   454969   29.06%   2 / 0 /  37
    Total                   26.80%   7 / 0 / 200      global route took 730 s

Timing on the global route's parasitics, before its repair (``grt_pre_repair.rpt``)::

    slow   setup WNS   -519.3 ps  TNS   -76498.9 ps  hold WNS   -106.2 ps
    fast   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS    -53.3 ps

The stage's setup repair ran for more than an hour against 2,196 failing endpoints and had
not ended when it was stopped. A second copy without setup repair spent more than 45 minutes
in hold repair on the global route's parasitics, since each change is routed again, where the
tree stage's hold repair on placement parasitics had taken 94 s. A third copy with no repair
after global route was started beside it, and the first of the two to finish was routed.
Electrical, setup and hold repair on the routed top are left to an ECO stage, which this
pass does not have yet.

Detailed route
--------------

The database without repair (``grt_norepair`` in this record, now the flow's stage) was
routed by ``detail_route.tcl`` on eight threads, from 01:10. Pin access took 3.5 minutes.
The first iteration ended after 33.6 minutes (4 hours of CPU) with 22,323 violations and
1,775,187 um of wire::

    Viol/Layer     M1     M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
    CutSpcTbl       0      0     0     0   257     0   349     0   101     0    10     0
    EOL             0    718     0   154     0   165     0    11     0     1     0     0
    Metal Spacing   2    425     0  1014     0   530     0    44     0    20     0     4
    Recheck        11   4895     0  3101     0   950     0   288     0    68     0     2
    Short           1   1715    61   506    22   774    22   128    27   274     4     1
    eolKeepOut      0   4182     0   608     0   814     0    59     0     3     0     0

Most of them are on M2 and M3, where pin access and the partitions' M3 pins crowd the spine.
The partition's first iteration had ended with 10,056 and reached none after four (bank-10).

Not reached
-----------

When this record was last written the router was in its second iteration. Fill, GDS, the
top's views, its full sign-off, flat timing across the hierarchy, the top's picture and the
hand-off set had not run on this top, so the top has no figure from them yet. The partition's
function, timing and layout checks passed in bank-10, and the top's function checks
(``signoff run --only lock,design,bench,coverage,mutants,size``) passed at bf7b4e4.

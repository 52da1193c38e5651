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

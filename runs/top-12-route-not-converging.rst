top-12: the a51af7b top's detailed route, stopped
=================================================

The top of top-10 at a51af7b (placed at +9.7 ps, tree stage before the balance fix) was taken
through global and detailed route, to be the first top with the RTL changes after freeze to
reach GDS. The route did not converge and was stopped, so the routed top of this pass stays
the 3c91adf one of top-11.

Global route
------------

The stage's ten extra iterations left 1,063 overflowing gcells, five times the 200 of top-08,
and the stage stopped on its limit of 500 after 1,295 s::

    M2   1787790   641988   35.91%   3 / 0 / 432
    M4   2234070   879190   39.35%   4 / 0 / 421
    M6   1565533   462902   29.57%   4 / 0 / 205
    Total                   27.92%  13 / 0 / 1063

The congestion report puts the overflow at x = 292 to 296 um and x = 377 to 380 um over the
middle of the spine, the two edges of the 80 um XQ region, as in top-08. The placement repair
of a51af7b and the hold buffers of its tree stage (8,340, against 5,368 on 80a77bc) add cells
there. The stage's database with the overflow (``grt.odb.congested``) was routed as it was,
and the stage's limit was raised to 1,200 for this pass (e7381af).

Detailed route
--------------

On eight threads from 05:00, ten iterations in 136 minutes::

    iteration   0       1      2      3      4      5      6      7      8      9
    violations  28,504  7,737  6,124  2,521  1,992  1,700  1,419  1,336  1,254  1,201

From the sixth iteration on, each took about five minutes and removed 4 to 7% of what was
left, where the route of top-11 went from 1,852 to 55 in one iteration. After the ninth,
shorts and end-of-line keep-outs on M2 to M4 were most of the 1,201::

    Viol/Layer      M2   V2   M3   V3   M4   V4   M5   V5   M6
    Short          172   12   68    1  104    1   25    1   10
    eolKeepOut     114    0  128    0  204    0   36    0   15

The router writes its marker file only at the end, so where the last violations lay was not
read. The run was stopped in its tenth iteration, since at that rate it would have needed
another one to two hours, and the routed database was not written.

What follows
------------

The XQ piles have to be relieved at placement before this top is routed again: the region
has to hold its cells at a lower density or be wider, which top-08 traded against the XQ bus
timing. The tree stage's balance of e7381af, tried in top-10, belongs in the same run.

bank-14: the partition rebuilt, and signed off with every register clocked in the test modes
============================================================================================

The build cache was empty, so ``make bank-final bank-views`` built the partition again from
synthesis at 0d76cd2. Its RTL and flow inputs are those of bank-13 with the common ECO script
of top-21. Sign-off then judged it with the new shift and capture SDC of issue 23, in which
the case values sit on the scan flops' ``SE`` pins instead of the ``scan_en`` port (4228a02).

Shift mode before and after
---------------------------

The kit's ICG passes no rising edge in OpenSTA while its test enable is held at 1, and every
gate's test enable is ``scan_en``. The old shift SDC therefore clocked only the ungated
registers. Counted on the placed database in OpenSTA (SS and FF alike):

.. list-table::
   :header-rows: 1

   * - Shift SDC
     - Registers with a rising clock edge
     - SI hold checks behind gates
     - Unconstrained endpoints (``check_setup``)
   * - old (case 1 on ``scan_en``)
     - 220 of 6,584
     - 0 of 6,364
     - 9,078
   * - new (case 1 on the SE pins)
     - 6,584 of 6,584
     - 6,364 of 6,364
     - 0

Capture already held ``scan_en`` at 0, which stops no gate, and only its comment changed.
The flow's own SDC leaves ``scan_en`` free, so hold repair already covered the gated shift
paths, and the layout needed no change for the new modes.

Route and ECO
-------------

Detailed route took 43 minutes (4 threads, beside the top's synthesis and the bench runs)
and ended with 0 violations. The ECO changed 44 cells, among them two clock buffers sized
for their sinks' slew, and its detailed route (1,228 s) left no violation::

    after the ECO
    slow   setup WNS     13.4 ps  TNS        0.0 ps  hold WNS     24.3 ps  TNS        0.0 ps
    fast   setup WNS    154.1 ps  TNS        0.0 ps  hold WNS      9.9 ps  TNS        0.0 ps
    max slew violations 0, max capacitance violations 0, router violations 0, open nets 0

The final database has 36,195 cells (5,410.1 um2) and 3,120 hold buffers (4.20% of cell area).

Sign-off
--------

The first ``make signoff-spm_bank`` (``-j 4 --record``) passed 27 checks, ``slack`` among
them with +13.4 ps of setup and +10.0 ps of hold over every mode and corner, and failed
``gatesim`` on a time-out: ``test=fence`` on the final netlist reached 40 of its 115 us in the
20 minutes allowed, with the top's detailed route running beside it::

    fail final/test=fence: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL spm_bank (not signed off): 27 passed; failed: gatesim

The partition's gate-level runs put eight copies of its netlist into the slice bench, so
``signoff/spm_bank.toml`` now sets ``patience = 4``, as the top does (d9a223e), and sign-off
ran again in full.

The second run passed every check::

    PASS  gatesim      24 of 24 items passed, 5846 s
    PASS  mutants      2 of 2 items passed, 6023 s
    SIGNOFF PASS spm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 100 minutes at ``-j 4``, beside the top's detailed route and ECO. Hold is the same in
the three modes, since OpenSTA times the scan input of every flop in each of them, and the
worst path is now an ``SI`` path between gated registers:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Worst path at FF
   * - func, shift, capture
     - +30.3
     - +10.0
     - ``u_remote_response/g_entry[1].value_q[161]`` to ``g_entry[2].value_q[161]/SI``

Setup at SS is +13.4 ps. The bank-13 sign-off read the same +10.0 ps at FF, but in shift it
timed only the 220 ungated registers.

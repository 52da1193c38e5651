release-1.0: make signoff from a clean checkout, and release 1.0 of the slice
==============================================================================

Release 1.0 is commit b6f49d1. It is made from the best routed databases that closure has
reached, as the hand-off allows once closure has missed after its attempts: the partition of
bank-13, which is signed off, and the top of 712d63e built in top-20, which is **not signed
off**. The top's open items are listed below and in ``signoff/pending``.

The run
-------

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran once in a clean clone of the repository at
b6f49d1, with ``build/`` linked to the cache that holds both levels' databases. Every flow stage
found its inputs unchanged and passed in seconds, except the two views stages, whose rules go by
file dates and which wrote their views again (the partition's insertion figures came out the
same, 245.54, 130.27 and 172.60 ps, and no top stage's input sums changed). The judging steps
then ran in their five lanes. The run took from 13:22:37 to 15:41:47 UTC. Its tally
(``build/make-signoff/results.txt``)::

    make signoff on b6f49d1, started 2026-12-23 13:22:37 UTC
    PASS bank-eco (1 s) ... PASS top-final (2 s)       15 build steps
    PASS top-views (204 s)
    FAIL signoff-ceiba_spm (8032 s)
    PASS signoff-spm_bank (2062 s)
    PASS xcheck (2 s)
    PASS cell-mix (18 s)
    PASS bank-check (2 s)
    PASS top-check (38 s)
    PASS scan-describe (45 s)
    PASS scan-shift (861 s)
    PASS scan-entry-check (3 s)
    PASS handoff (244 s)
    PASS idle-power (894 s)
    PASS ir-check (1779 s)
    FAIL flat-timing (1358 s)
    26 passed, 2 failed, ended 2026-12-23 15:41:47 UTC

``--record`` renewed ``runs/signoff.csv``. The chain descriptions that ``scan-describe``
wrote from the final databases are committed in 6b21680, so the hand-off's ``commit`` file
reads "b6f49d1 with local changes": the only local changes were those two generated files.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS spm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ceiba_spm (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical;
      not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone outside the project's work folder, where there is
no copy of the locked limits beside it. In CI it runs and passes.

.. list-table:: Top, open checks
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -333.3 ps at SS (575 of 35,786 endpoints, worst ``local_req_wdata[85]`` into
       ``u_local_port.in_skid[129]``) and -62.0 ps at TT; hold -18.9 ps at FF, -10.3 ps at SS
       in shift and capture; pulse width at ``scan_entry_4_6``
   * - clocks
     - clk_core port skew 252.6 ps at SS (70 of 986 port registers over 50 ps, the scan entry
       latches, ``scan_entry_1_4`` at 574.2 ps against a mean of 826.8 ps); clock slew 625.7 ps
       at TT at ``scan_entry_4_6`` (56 pins over 60 ps)
   * - electrical
     - 319 pins over the slew limit at SS, worst the entry latches of u_bank4 (682.7 ps)
   * - routing, lvs
     - one short, ``link_rx_flit[158]`` to ``link_tx_flit[134]`` on M6/V6 at the west die
       edge (0.1, 155.0 um)

DRC passed on the top (422 of 2,108 windows, as sign-off draws them), as did gatesim (24 of
24), equiv, bench (21 of 21), coverage, mutants, crossings, grid, ir, power, exceptions and
sdc.

The ECO's route of top-20 had left 417 router markers. Read against the saved database, 281 of
its 284 shorts do not exist: the router had kept its own copy of the wires across calls in one
session after a call stopped on DRT-1231, and checked later calls against it. Sign-off's
routing and LVS checks, which read the database, find the one real short above.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``scan-describe``, ``scan-shift``
     - 71 chains of 939 to 946 flops, 66,820 flops (14,188 at the top), 69 lockup latches,
       0 faults, now read from the final databases; every chain shifts both patterns at both
       levels and both damaged cases fail
   * - ``ir-check``
     - functional 2.483% VDD and 2.429% VSS (partition 0.498% and 0.524%, top 1.984% and
       1.905%); shift 0.666% and 0.631%
   * - ``idle-power``
     - worst partition 4.22%, slice 12.98% of busy power (final databases)
   * - ``cell-mix``
     - SLVT 0% at both levels, hold buffers 3.35% of the top's area (5,034)
   * - ``flat-timing``
     - FAIL: func setup -371.7 ps at SS (969 endpoints), hold -18.9 ps at FF in func and
       capture, -5.1 ps in shift at FF, -1.4 ps in capture at SS
   * - ``handoff``
     - both levels' views with their manifests; the top's hand-off has no typical view in this
       run (added after it, 864fdb2)

Not run
-------

``signoff run --release`` was not run, since the top does not pass. The release hand-off lacks
the top's typical Liberty and SPEF; the views stage writes them from 864fdb2 on.

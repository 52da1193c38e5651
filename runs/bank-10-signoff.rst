bank-10: the partition with three-entry queues, signed off
==========================================================

The partition was rebuilt from synthesis to its views (``make bank-views``) on the RTL of
4da665d, with the third input-queue entry of top-08, and signed off with
``make signoff-spm_bank`` (``signoff run signoff/spm_bank.toml -j 4 --record``). Ahead of it,
a full sign-off of the partition on the merged RTL of top-06 was run for the first time.

Sign-off on the merged RTL
--------------------------

That run (two-entry queues, 700 ps response output budget) passed 26 checks and failed one::

    FAIL  slack  49 of 54 items passed
      output_setup/func/SS: -0.031228 ns, u_local_response/pop to local_rsp_rdata[78];
                            515 of 568 endpoints miss
      setup/func/SS:        -0.010427 ns, u_wcb/g_entry[0].locked_q to u_bi_gate/u_icg_copy4/ENA
      hold/func/FF:         -0.00097 ns, scan_in[0] to u_remote_queue/g_entry[1].value_q[60]/SI

The response output path is the grant register (``pop``, 274 ps clock arrival against a
mean of 259 ps), two buffers of its fanout to 268 AND gates, one NOR and the output buffer,
286 ps in all against the 270 ps that a 700 ps budget leaves. The hold path had been repaired
to 5 ps in the flow.

Changes
-------

- ``BANK_QUEUE_DEPTH`` = 3 (top-08): about 630 more flops, 31,028 cells at synthesis against
  28,118.
- The response output budget is 640 ps (``interface.sdc``). The top placed without its
  centre region kept at least 129 ps from these pins to XR's registers (top-08), so 60 ps of
  that margin moves into the partition.
- Hold repair holds 10 ps in both repair stages, since sign-off read a path repaired to 5 ps
  at -1 ps.

The outline grows to 150.768 x 101.520 um (1.485:1) for the same 54% starting utilization.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree, after repair
     - +12.8
     - +17.1 (SS)
     - 2,301 hold buffers, 3.19% of cell area
   * - global route, after repair
     - +6.4
     - +9.8 (FF)
     - overflow 0, 2,530 hold buffers, 3.49%
   * - detailed route
     -
     -
     - 0 violations after the fourth iteration (10,056, 1,512, 1,210, 42, 0)

Sign-off
--------

::

    SIGNOFF PASS spm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

    setup_slack_ns=0.007656  hold_slack_ns=0.004347  cell_area_um2=5277.9
    die_area_um2=15306  wire_length_um=2.0489e+05  power_mw=19.273  timed_endpoints=43436

Mutants were 30 of 30 and 19 of 20 in control, with the bench cases of the same day
(survivor 107 in control, listed in ``signoff/pending``). The run started on 897d95c. The
package's ``TOP_SCAN_CHAINS`` changed to 15 while it ran (3c91adf), which the partition does
not use: its synthesis gives the same database, byte for byte. The slack margins are small
(7.7 ps setup, 4.3 ps hold), so any change to the partition's neighbourhood at the top that
shifts its budgets must be judged again here.

The same sign-off was run again on the frozen RTL at cddad12 (``make signoff-spm_bank`` with
``-j 3``), on the same partition database, and gave the same verdict and figures:
``SIGNOFF PASS spm_bank: 27 passed``, setup +7.7 ps, hold +4.3 ps.

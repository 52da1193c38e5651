bank-13: the partition of revision 1 through sign-off
=====================================================

The build cache was empty, so ``make bank-views`` built the partition again from synthesis on
fefdf9b. Its stage inputs are those of bank-12 except ``flow/common/eco.tcl``, which now routes
the nets of the router's remaining violations again, in two more rounds at most.

Route and ECO
-------------

Detailed route took 18 minutes and ended with 0 violations, at -2.2 ps (SS) in the flow's SDC.
The ECO made the same 102 changes as in bank-12 and stopped at the same 27 router violations
(12 metal spacing, 9 shorts, 6 end-of-line keep-outs), which both new rounds kept::

    eco: 27 router violations left, 26 nets routed again (round 1)
    eco: 27 router violations left, 26 nets routed again (round 2)
    eco detailed route took 2982 s

The violations lie beside the ECO's hold buffers (``hold9271`` to ``hold9296``) and on the
clock trunks (``clknet_0_clk``, ``clknet_1_0_0_clk``, ``clknet_1_1_0_clk`` against the M2
rails), which the router ripped up while repairing its neighbours: their wire lengths changed
although the ECO did not touch them. A trial that kept a free site on each side of every cell
that the ECO placed also ended its first route at 27, so that change was not kept.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Slew misses
     - Router violations
   * - routed
     - -2.2
     - +6.8
     - 17
     - 0
   * - after the ECO
     - -1.4
     - +8.7
     - 0
     - 27

Sign-off
--------

``make signoff-spm_bank`` (``signoff run signoff/spm_bank.toml -j 4 --record``) on the final
database, with the repository at 62332b4, took 33 minutes::

    SIGNOFF FAIL spm_bank (not signed off): 26 passed; failed: clocks; open: slack
    fail slew/func/TT: 68.683 ps (at most 60), u_local_response/g_ready[0].ready_copy_q$_DFF_P_/CLK; 13 of 6579 pins over
    fail output_setup/func/SS: -0.001481 ns (at least 0), u_remote_response/g_ready[0].ready_copy_q$_DFF_P_/QN to remote_rsp_rdata[48]

``drc`` and ``routing`` pass: sign-off's deck finds none of the 27 router violations an error.
LVS, equivalence, crossings, the bench (15 runs), coverage, mutants (survivors 27 and 29),
gate-level simulation, power and IR pass. The figures are in ``runs/signoff.csv``.

Both misses sit on one clock net. All 13 pins over the clock slew limit are on ``clk_group``,
which the tree stage's ``clk_group_buffer`` (BUFx4) drives to 13 registers, the response grant
copies among them (97.4 ps at SS, 68.7 ps at TT once routed). The output that misses by
1.5 ps leaves one of those grant copies, so its clock-to-output carries the slow edge.

Fix
---

The ECO stage now swaps a tree buffer for the next larger one of its threshold when any of its
register clock pins sees more than 80 ps at SS (the limit of 60 ps at TT is about 85 ps at SS
on this net), before its repairs, and counts such buffers as a violation in ``eco.rpt``. A
trial of the ECO with it, on a copy of this ``routed.odb``, swapped ``clk_group_buffer`` and
``clk_group_buffer_copy10`` to BUFx6f. Setup repair then needed 44 changes instead of 102, and
the ECO's route ended clean in 762 s::

    before (routed.odb)
    slow   setup WNS     -2.2 ps  TNS       -4.2 ps  hold WNS     23.3 ps  TNS        0.0 ps
    fast   setup WNS    138.7 ps  TNS        0.0 ps  hold WNS      6.8 ps  TNS        0.0 ps
    clock buffers with a register clock pin over 80 ps at SS: 4
    after the ECO
    slow   setup WNS     13.4 ps  TNS        0.0 ps  hold WNS     24.3 ps  TNS        0.0 ps
    fast   setup WNS    154.1 ps  TNS        0.0 ps  hold WNS      9.9 ps  TNS        0.0 ps
    max slew violations 0, max capacitance violations 0, router violations 0, open nets 0
    clock buffers with a register clock pin over 80 ps at SS: 0

The change is 599b50d, and ``make bank-views`` then rebuilt the partition from its ECO stage.

Sign-off of the rebuilt partition
---------------------------------

``make signoff-spm_bank`` on the rebuilt final database (the repository at 03f433c, with the
``spm_bank:slack`` row taken out of ``signoff/pending``) took 36 minutes::

    SIGNOFF PASS spm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.013441 ns, u_local_queue/arrived_q$_SDFF_PN0_/QN to home_epoch[0]$_SDFF_PN0_/D
    output_setup/func/SS: 0.033668 ns, u_remote_response/g_ready[0].ready_copy_q$_DFF_P_/QN to remote_rsp_rdata[48]
    hold/func/FF: 0.009988 ns (shift and capture the same)
    slew/func/TT: 55.909 ps (at most 60); 0 of 6579 pins over
    port_skew/func/SS/clk: 0.047555 ns (at most 0.05)

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - bank-13, first build
     - bank-13, rebuilt
   * - verdict
     - FAIL (clocks), OPEN (slack)
     - PASS, 28 checks
   * - setup WNS, SS (ps)
     - -1.5 (output)
     - +13.4
   * - hold WNS, FF (ps)
     - +8.7
     - +10.0
   * - clock slew, TT (ps)
     - 68.7, 13 pins over
     - 55.9, none over
   * - router violations
     - 27
     - 0

The mutants check keeps survivor 27 in ``signoff/pending``; survivor 29 is caught by the
``fourth_entry_oldest`` case. The top of top-18 was placed and routed on the first build's
views, and its ECO and later stages read the rebuilt ones.

scan-01: chain description and shift simulation
================================================

``scripts/scan/describe_chains.py`` traces every chain of a level from its ``scan_in`` port
through the database and writes the description under ``scan/``. ``scripts/scan/shift_sim.py``
writes the gate netlist of the same database, builds it with cell models read from the kit's TT
Liberty (the clock gate has its own model) and the SRAM models in ``sim/``, and shifts an
alternating and then a random pattern through every chain at once. Each pattern is 16 bits
longer than the longest chain. The bench holds ``test_mode`` and ``scan_en`` at 1, the
functional clocks low and the resets inactive. It checks that ``scan_out`` returns every bit
after exactly the chain length, with the inversion parity of the description. At the top, the
eight partition netlists sit inside the top netlist and take their clocks through the top's
clock root. Both checks are run by ``make scan-describe scan-shift``.

Each bit is driven only from 2 ns before to 1 ns after the rising edge of its chain's phase,
and its inverse for the rest of the cycle, and ``scan_out`` is sampled 1 ns after that edge.
The four phases lie 2.5 ns apart, so a chain clocked on any other phase takes the inverse
and fails on every bit. The simulation therefore checks the phases that the description
traced from the clock pins.

The top run found a stale scan database
---------------------------------------

The first top database (``build/ceiba_spm/scan.odb`` written at 05:51) had been floorplanned
against a partition view with eight chains, before the partition moved to seven. The
description failed with 79 faults::

    scan fault: chain 7 enters u_bank0 at scan_in[7], which is no partition chain input
    ...
    scan fault: chain 64 has 1820 flops, over 1000
    ...
    ceiba_spm: 71 chains, 0 to 1820 flops, 79 faults

Each partition took eight top ports, so its eighth pin led nowhere and only ports 64 to 70 were
left for the top, which packed its 12,735 flops into seven chains. The top was rebuilt from the
floorplan with the seven-chain partition views, and the new ``scan.odb`` (06:26) describes with
no fault.

.. list-table::
   :header-rows: 1

   * - Top scan database
     - Top chains
     - Top chain length
     - Lockup latches
     - Shortest chain of the slice
     - Faults
   * - 05:51, 8-chain partition view
     - 7
     - 1,819 to 1,820
     - 7
     - 0 (dead partition chains)
     - 79
   * - 06:26, 7-chain partition view
     - 15
     - 849
     - 13
     - 832
     - 0

The partition changed under the run
-----------------------------------

The partition was rebuilt with ``WCB_ENTRIES`` of 4 while this run went on, and its placed
database went from 6,185 flops (chains of 883 and 884) to 5,826 (chains of 832 and 833). A shift
run that wrote its netlist from the new database but read the old description failed on all
seven chains, with 449 to 506 mismatches each::

    MISMATCH chain 1 edge 1731 bit 848: scan_out 1, expected 0
    CHAIN 0 length 883 phase 0 parity 1 alternating 900 random 900 mismatches 449

A window of the waveform showed every flop loading its SI correctly, so the fault lay in the
description and not in the netlist. The first flat top build met the same mismatch: its 56
partition chains failed against the old lengths, and its 15 top chains passed. Both
descriptions were then generated again from the 06:20 partition database, and the final runs
below read copies of the two databases taken at the same moment.

The placed top has a long scan enable
-------------------------------------

The placed top database (07:53) came after the runs below. Its description first failed with
2,507 faults of the kind ``SE of u_link_unit.link_tx_flit\[131\]$_DFF_P_ does not come from
scan_en``. Placement repair had driven ``scan_en`` to those flops through 38 buffers in series
(``input641`` and then ``place*`` buffers), deeper than the describer's 32-stage limit. The
limit for the enable trace was raised to 256, and the placed top then describes with no fault
and the same chains as its scan database. The run of buffers is legal but slow, and it is left
to the top's placement for a look.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Chains
     - Longest
     - Shortest
     - Simulator
     - Build
     - Shift
     - Result
   * - spm_bank
     - ``build/spm_bank/placed.odb`` (06:20)
     - 7
     - 833
     - 832
     - Verilator
     - 108 s
     - under 1 s
     - pass, no mismatch in 849 + 849 bits a chain
   * - spm_bank
     - same
     - 7
     - 833
     - 832
     - Icarus
     - 7 s
     - 208 s
     - pass
   * - ceiba_spm, flat
     - ``build/ceiba_spm/scan.odb`` (06:26) with the partition above
     - 71
     - 849
     - 832
     - Verilator
     - 1,511 s
     - under 1 s
     - pass, all 71 chains in the four phases (29, 14, 14 and 14 chains)

Phases came out as planned: ``u_bank0`` and ``u_bank7`` on ``scan_clk0``, ``u_bank1`` and
``u_bank6`` on ``scan_clk1``, ``u_bank2`` and ``u_bank5`` on ``scan_clk2``, ``u_bank3`` and
``u_bank4`` on ``scan_clk3``, and the 15 top chains on ``scan_clk0``. Six top chains cross
between the core, link and AHB trees (13 crossings), and each crossing has a lockup latch
clocked from the launching tree.

Verilator spends most of the top's build in verilation on one thread, even with the partition
kept out of line. Every chain shifts at once, so the simulation itself takes well under a
second there. Icarus builds in seconds but simulates slowly: the partition takes 3.5 minutes,
and a flat top run was stopped after 30 minutes of shift without a result.

The first version of the bench forked one task per phase. Verilator passed the partition with
it, but Icarus failed every bit of every chain, and the cause was not pursued. With one
initial block per phase, each waiting on a constant clock index, both simulators pass.

Failing on a bad input
----------------------

- ``tests/cases/scan/open_scan_input.py`` wrote a copy of the partition with the SI of flop
  200 of chain 3 (``bi_wdata_q\[122\]$_DFF_P_``) left open. The description failed with
  status 1: ``chain 3 breaks after u_wcb/g_entry\[1\].byte_valid_q\[2\]$_DFFE_PN_: no next
  element``, 634 flops on no chain, and chain 3 under 95% of the longest. ``make
  scan-describe`` repeats this on every run and fails if the copy passes.
- ``shift_sim.py --swap 0:100 1:300`` swapped the SI nets of flop 100 of chain 0 and flop 300
  of chain 1 in a copy of the partition netlist. This crosses the two chains, so ``scan_out[0]``
  returned ``scan_in[1]`` after 1,032 flops and ``scan_out[1]`` returned ``scan_in[0]`` after
  632. The shift failed on exactly those two chains (522 and 533 mismatches) and passed the
  other five. ``make scan-shift`` repeats this on every run and fails if the copy passes.
- ``shift_sim.py --wrong-phase 2`` ran the partition build again with chain 2 declared on
  ``scan_clk1``. Chain 2 failed on every bit (1,699 mismatches) and the other six passed, in
  Verilator and in Icarus.
  At the top, chain 8 (``u_bank1``, ``scan_clk1``) declared on ``scan_clk2`` failed on every
  bit (1,747 mismatches) and the other 70 chains passed. ``make scan-shift`` repeats both
  cases on every run and fails if either passes.
- The wrong-length case above.

Note that ``scan_out[1]`` of the swapped copy returned the whole alternating pattern without a
mismatch, because its length was off by an even number and its parity was unchanged. Only the
random pattern caught it, so both patterns must stay.

Not checked
-----------

- Neither database has a clock tree, and the simulation has no delays. Hold in shift,
  including the margin that the lockup latches give, is left to the sign-off timing of the
  shift mode.
- Capture mode, and the SRAMs in the test modes, are not simulated.
- The flat top was run in Verilator only.
- The flat top joins the 06:26 top netlist with the 06:20 partition netlist. The top was built
  against the partition views of 06:01. Their pins match the 06:20 netlist, but the two levels
  were not built from one partition.
- The partition was placed again at 07:09 with 5,837 flops (chains of 833 and 834), after these
  runs. The committed descriptions are from the databases named above and change with the
  next ``make scan-describe``.
- The top was simulated from its scan database because no placed top database existed during
  this run. ``make scan-describe`` reads the placed databases, so the committed descriptions
  will be regenerated from them.

top-10: RTL changes after freeze, and the top placed within the period
======================================================================

The top of top-08 missed 1.0 ns at SS by 186.1 ps when placed and by 490.6 ps after its clock
tree and repair. Three RTL changes were made under the freeze rule, each for a path that the
reports named, and the placement stage got a bounded setup repair. The partition is the one
signed off in bank-10, read from its views.

Causes
------

The worst paths of top-08, placed (``place_paths.rpt``) and after the tree (``cts_paths.rpt``)::

    -186.1  11  local_req_addr[33]                   u_local_port.req_error$_DFF_P_/D      placed
    -133.7   0  scan_entry_5_2/Q                      u_bank5/scan_in[2]                    placed
    -490.6  16  u_local_xq.bus_valid[4]$_SDFF_PN0_/QN u_clock_root.g_trunk[4].u_gate.u_icg/ENA  tree

- LI compared the 24 bits of ``BASE`` in the cycle of the handshake, after the 450 ps input
  budget. The compare itself ended at 778 ps, and the error flag, which fans out to XQ and
  the clock root at the centre, was placed 300 ps of wire away from it.
- The root gates are clocked at the end of their trunks, 335 ps before XQ's registers, and
  their enables were formed from XQ's bus, LI's and the remote port's request streams and the
  partitions' flags, in logic placed at the centre. The data path took 1,050 ps.
- The partition entry latches were timed into the partitions' ``scan_in`` pins in the
  functional mode, through the partition's timing model, which keeps the scan arcs whatever
  ``scan_en`` is.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 80a77bc
     - Root gate enables registered in the clock root. A gate opens in the cycle of XQ's bus
       and closes one cycle after its last term.
   * - 80a77bc
     - LI compares ``BASE`` in four six-bit groups at the port and combines them behind its
       head register.
   * - 80a77bc
     - The functional mode cuts the core-clock paths into ``u_bank*/scan_in*``, with
       ``make scan-entry-check`` as the proof on the partition's netlist.
   * - a51af7b
     - The remote port finds its ``BASE`` groups and permitted windows at admission and
       combines them behind its head. The top's placement stage runs ``repair_timing -setup``
       with three passes of 20 iterations (32 s).

The bench passed after each change (21 of 21), and ``signoff run --only
lock,design,bench,coverage,mutants`` passed at a51af7b with 26 of 30 mutants caught and 14 of
20 in control logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Synthesis cells
     - Placed WNS / TNS (ps)
     - After tree and repair, WNS / TNS (ps)
     - Hold after repair (ps)
   * - top-08 (3c91adf)
     - 48,993
     - -186.1 / -8,043.5
     - -490.6 / -22,712.1
     - -7.8
   * - 80a77bc
     - 45,136
     - -157.0 / -1,921.7
     - -137.8 / -21,289.7
     - -149.7
   * - a51af7b
     - 45,271
     - **+9.7 / 0**
     - -304.8 / -154,454.4
     - -357.9

The 80a77bc top then missed at placement only from the remote port's header address through
its window check into the skid (-157.0 ps, 14 levels), and on weak drivers of the home
agent's error counters and XR's grant (-73.7 ps), which a51af7b removed. The placed top of
a51af7b meets 1.0 ns at SS with ideal clocks, 5% derates and 30 ps of uncertainty, and fast
setup has +103.6 ps.

After the tree, the two placements differ mainly in their clock balance (``cts_clock.rpt``)::

    80a77bc   clk_core registers  946.4 ps, partition pins 886 to 892 ps, partition registers 1052.2 ps
    a51af7b   clk_core registers  990.1 ps, partition pins 1042 to 1070 ps, partition registers 1212.4 ps

On a51af7b the partitions' registers are clocked 222 ps after the top's, so the paths from a
partition's response flags into XR's arbiter lose that much (-278.3 ps), and XQ's bus to the
far partitions misses by up to 304.8 ps. The tree stage balances XQ and XR against the
partitions' insertion, and that balance is the next closure item.

Core balance measured again
---------------------------

The tree stage estimated the balance pads' delay from two pads, and on a51af7b stopped after
four pads with 222 ps of its 427 ps gap left. From e7381af it measures the gap again after each
chain, up to three times. The same placed database (a51af7b) was taken through the tree
stage again as a trial, in its own build folder (``ceiba_spm-p3``)::

    balance: core registers -427.1 ps from the partitions' registers
    balance: core registers -222.3 ps from the partitions' registers
    balance: core registers 7.6 ps from the partitions' registers

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Core registers (ps)
     - Partition registers (ps)
     - WNS / TNS after repair (ps)
     - Hold after repair (ps)
     - Hold buffers
   * - a51af7b
     - 990.1
     - 1,212.4
     - -304.8 / -154,454.4
     - -357.9
     - 8,340 (6.00% of cell area)
   * - e7381af (trial)
     - 1,220.8
     - 1,213.3
     - -171.9 / -23,893.2
     - -147.9
     - 3,685 (2.67%)

With the balance met, the worst path is the local response handshake, from the
``local_rsp_ready`` port into the clock gates of LO's skid register (-171.9 ps), and the
partition buses no longer lead. The trial was stopped before global route, which would have
run beside the detailed route of a51af7b with too little memory left. The routed top of
this pass is therefore the a51af7b one, whose tree still has the old balance.

What is not met
---------------

- Hold at the partition entry latches: -357.9 ps at ``scan_entry_7_3/D`` after repair, since
  the latch is clocked at 1,347 ps (SS, shift) against the mean arrival of 926 ps from which
  the scan port's budget counts, and repair adds no delay at a latch that borrows (RSZ-0064).
  The functional mode shows the same miss from the scan port.
- Setup after the tree, as above.

flat-01: flat timing of the partition and a trial top
=====================================================

Sign-off times the top with each partition as its Liberty model, so paths inside a copy and
the real clock arrival at its registers are not seen together. ``make flat-timing`` times the
slice flat in sta. It reads the kit's RVT and LVT Liberty of one corner and the SRAMs' typical
Liberty, links the top's ``final.v`` with the partition's ``final.v`` below it, reads the top's
SPEF and then the partition's SPEF once for each of the eight copies (``read_spef -path
u_bankN``), and times one mode at one corner in each session. The modes are ``func``, ``shift``
and ``capture`` from ``constraints/ceiba_spm/``, at SS and FF, with propagated clocks. The SDC
gives the 5% derates, and the SRAM cells take 10% as in the partition's own SDC, since their
Liberty is typical only. ``make flat-timing-bank`` times the partition alone in the same way,
with its own SDC. Both write a table of worst setup and hold slack, with the worst paths of
each session, to ``build/flat-timing/<level>_report.txt``.

A session fails on a missing input and on an SDC line that names nothing. The summary fails on
a session without a result, on an unread line in a result, on negative slack, and on more than
20 drivers (``FLAT_UNANNOTATED``) whose net reaches a load with no parasitics or only part of
them.

The partition on its final database
-----------------------------------

The partition was rebuilt from synthesis on the current RTL, and its final database and
views were written at 14:31. Its global-route figures equal bank-08's (+5.9 ps setup, +14.5
and +4.6 ps hold, 2,340 hold buffers), so we take it to be the database that bank-09 signed
off. ``make flat-timing-bank`` read ``build/spm_bank/final.v`` and
``build/spm_bank/views/spm_bank_<corner>.spef`` and took 3 minutes for the six sessions.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, flat (ps)
     - Setup, bank-09 (ps)
     - Hold, flat (ps)
     - Hold, bank-09 (ps)
   * - func SS
     - +17.4
     - +17.5
     - +16.8
     - +16.9
   * - func FF
     - +195.3
     - +195.3
     - +0.9
     - +1.0
   * - shift SS
     - +9,010.5
     - +9,017.5
     - +23.5
     - +16.9
   * - shift FF
     - +9,195.3
     - +9,195.3
     - +5.6
     - +1.0
   * - capture SS
     - +9,017.4
     - +9,017.5
     - +16.8
     - +16.9
   * - capture FF
     - +9,195.3
     - +9,195.3
     - +0.9
     - +1.0

The functional and capture figures agree within 0.1 ps, and the worst functional hold path is
the one bank-09 names, ``local_req_wdata[255]`` into ``u_local_queue/g_entry[1].value_q[303]``
with the input delay counted from the mean arrival of 118.0 ps at FF. In shift the flat figures
are higher than bank-09's table. The flow's own shift reports of the same build side with the
flat ones (hold +22.3 and +5.3 ps at the tree, +25.2 and +6.8 ps after global routing). With
``scan_en`` held at 1 the flat run no longer times the functional worst hold path, and its worst
shift hold path at FF is ``home_inject_valid`` into ``u_writeback/inject_valid_q``. Sign-off's
repeat run on the rebuilt partition (bank-09, second run) names the same path first in its
shift hold report, but at +16.9 ps (SS) and +1.0 ps (FF), the functional figures, so bank-09's
shift row is what sign-off reports. Why sign-off and the flat script differ by about 6 ps on
this path in shift has not been found. Every session had 56 drivers without a load, the clock tree's dummy
loads (``clkload*``) and one unused output, ``u_wcb/_08537_/Y``.

The script against the flow's own timing
----------------------------------------

Before the final database existed, the partition's clock tree database was written out as a
netlist with a SPEF of the placement estimate (clock wires on M5, as the flow's reports use),
and timed flat. It matched the flow's OpenROAD reports of the same database in every figure
but one:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Flow setup / hold (ps)
     - Flat setup / hold (ps)
   * - func SS
     - +4.4 / +13.3
     - +4.4 / +13.3
   * - func FF
     - +198.4 / +4.1
     - +198.4 / +4.1
   * - shift SS
     - +9,004.4 / +22.3
     - +9,004.4 / +24.0
   * - shift FF
     - +9,198.4 / +5.3
     - +9,198.4 / +5.3

The SPEF was estimated in a functional session, and the shift report estimates its own wires
with the scan clock selected, which we take to be the 1.7 ps.

A trial top with estimated parasitics
-------------------------------------

No top had been routed, so we took a copy of a trial top's placement
(``build/ceiba_spm-trial/placed.odb``, placed against trial partition views with the same
pins), wrote its netlist, and wrote a SPEF of its placement estimate with the clocks
propagated (clock wires on M5). It was timed with the partition's final netlist and SPEF in
the eight copies::

    make flat-timing FLAT_WORK=build/flat-trial/run-top FLAT_TOP_NETLIST=build/flat-trial/top/ceiba_spm.v \
      FLAT_TOP_VIEWS=build/flat-trial/top

Every session linked the eight copies and read every SDC line. No driver with a load lacked
parasitics and none was partially annotated, so the port nets of all eight copies joined
their top parts. 489 drivers had no load, the partitions' 448 dummy loads and 41 of the top's.
The slack below is not a figure of the design, because the trial top has no clock tree and its
clocks reach the partitions and the top's registers through unbuffered nets. The worst hold
path at SS, for example, is launched at 413 ps and captured at 1,225 ps of clock latency on
the AHB clock, with a clock slew of 770 ps. The six sessions took 48 minutes on a machine that
was running three other flows.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Unannotated, partial
     - No load
   * - func SS
     - -6,604.3
     - -5,992.4
     - 0, 0
     - 489
   * - func FF
     - -2,535.9
     - -2,599.6
     - 0, 0
     - 489
   * - shift SS
     - -4,183.4
     - -4,899.8
     - 0, 0
     - 489
   * - shift FF
     - -648.4
     - -2,330.5
     - 0, 0
     - 489
   * - capture SS
     - -4,921.0
     - -5,115.8
     - 0, 0
     - 489
   * - capture FF
     - -648.4
     - -2,425.4
     - 0, 0
     - 489

Order of the SPEF files at the boundary
---------------------------------------

A net that crosses a partition's edge has two parts, one in each SPEF, and OpenSTA keeps the
parasitics of a net on the highest net that it connects to. We tried both orders on a small
two-level netlist with hand-written SPEF files (10 fF on the top's part of a net, 20 fF on the
partition's part):

- Top SPEF first, then ``read_spef -path``: the driver saw 30.5 fF and every driver was
  annotated.
- Partition SPEF first: the top's SPEF replaced the net, the driver saw 10 fF, and the load
  inside the partition was reported as partially unannotated.

The script therefore reads the top's SPEF first and never reads it again after the copies. A
load set by the SDC after the SPEF was timed correctly in this sta (60 fF with a 50 fF load,
before and after), so the SPEF is not read a second time.

Bad inputs
----------

- ``make flat-timing-bank FLAT_BANK_VIEWS=build/none`` failed in all six sessions, for example
  ``FAIL func slow: Error: flat_timing.tcl, 35 missing build/none/spm_bank_slow.spef``.
  ``make flat-timing`` with no routed top failed the same way on the missing netlists.
- A trial top, the top's synthesized netlist (``build/ceiba_spm/synth.v``) with the clock tree
  partition inside it, was given the partition's SPEF as its own::

      make flat-timing FLAT_TOP_NETLIST=build/ceiba_spm/synth.v FLAT_TOP_VIEWS=build/flat-trial/wrong \
        FLAT_BANK_NETLIST=build/flat-trial/cts/spm_bank.v FLAT_BANK_VIEWS=build/flat-trial/cts

  The eight copies linked and every mode was timed, but each session failed with about 151,000
  warnings of nets and pins not found and ``42535 unannotated and 5874 partially unannotated
  drivers, at most 20 together``, besides slack down to -4,062.9 ps. Each session took about 6 minutes
  on a loaded machine, most of it the warnings.
- The placed partition with a SPEF estimated before its clock tree (ideal clock, so no clock
  net in the SPEF) failed on ``21 unannotated and 0 partially unannotated drivers``, the clock
  root and the gated clock nets.
- A result file with ``hold_ps 13.3 ps`` failed on ``unread line``, and one without its setup
  TNS failed on ``no setup_tns_ps``.

Not checked
-----------

- The routed top has not been timed flat. Neither the main build nor the trial top reached
  routing during this work, so the slice's flat figures are still open.
- In sta there is no database, so the SDC's mean clock arrival counts the SRAMs' clock pins,
  which sign-off leaves out as macros. On the partition this moved no figure. At the top the
  mean is taken over every register of the slice, the partitions' included, while the top's
  sign-off counts only its own registers, so the top's port paths can differ from sign-off's
  by the difference of those means.
- A flat run of the slice took 48 minutes on the trial top, on a loaded machine. The sessions
  run one after another with 4 threads each.

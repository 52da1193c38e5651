Ceiba-SPM design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below comes with a
failing case that was worked through the plan, and the plan was fixed before
the specification was written. A second review of the fixed plan gave the
six cases in the second table.

Covering entries marked *planned* name a test or run that does not exist
yet. They are updated when the test lands. Bench runs are named by their
plusargs, flow runs by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An entry for line 9 starts a read-modify-write while a whole-line write
       to line 9 sits in BI. The write either merges into the entry after its
       old bytes were read, or takes a second entry that the older write-back
       then overwrites. An acknowledged write is lost.
     - serious
     - One entry per line. From the start of a write-back, no write to its
       line is granted (queue heads and bypass are compared with every line
       under write-back) until the SRAM write is done.
     - ``make model`` (bank pipeline model) and ``+test=ordering``, a write to a
       line in each cycle of its write-back (*planned*)
   * - DR-2
     - At power-up no request is decoded and the busy and WCB flags are
       unknown, so a bank's root gate can stay closed through reset. Random
       WCB and response valids survive, since the scan flop has no reset pin.
     - serious
     - Every root-gate and clock-gate enable includes the domain's
       synchronized reset, and root gates stay open for two cycles after it.
     - ``make xcheck`` with every gate enable unknown at start, and
       ``+test=reset_core`` (*planned*)
   * - DR-3
     - All banks idle and gated with ``E`` = 9. A fence takes 9 and sets ``E``
       to 10, but no gate opens, so every registered bank epoch stays at 9
       and the fence hangs. A lone entry's idle counter stops with its clock.
     - serious
     - Root gates open while the WCB is not empty, while a fence or ``FLUSH``
       is outstanding, and for requests decoded at either port. Banks report
       their oldest epoch with a valid bit, the minimum is taken in ungated
       top logic, and XQ drives the bus epoch from ``E`` when idle.
     - ``+test=fence``, a fence and a ``FLUSH`` with every bank gated, and an
       idle write-back after a lone partial write (*planned*)
   * - DR-4
     - Under the peak workload at least four banks hold an entry in every
       cycle, so a ``FLUSH`` that waits for every WCB to be empty never ends.
     - serious
     - ``FLUSH`` is a home-agent fence on a snapshot epoch. Its bit clears
       when every bank's epoch has passed it, within 150 core cycles.
     - ``+test=workload``, a ``FLUSH`` during the workload within the bound
       (*planned*)
   * - DR-5
     - Both receive pointers at 12 and the link reset alone. The write
       pointer returns to 0, so the core sees 20 entries or a torn value and
       replays old flits. A core reset alone does the same from the other side.
     - serious
     - Each crossing FIFO with its credits and reservations is reset as one
       unit, with both sides held until both have left reset. Credits go out
       only once both run, the adapter restarts its counts on ``link_up``, and
       responses for lost requests are not sent.
     - ``+test=reset_link`` and ``+test=reset_core`` with both FIFOs partly
       full and a flit in the first cycle after reset, and ``make model`` (credit
       loops) (*planned*)
   * - DR-6
     - A core reset alone clears the core's copies of ``BASE`` and the
       windows while the AHB registers keep theirs. Every later request
       fails, with nothing visible to software. An AHB read of a core value
       during the reset hangs the bus or returns a torn value.
     - serious
     - The AHB registers are the masters. The core reloads every shadow when
       it leaves reset, with ``local_req_ready`` low and no credits until the
       reload is done. Core-owned reads use a handshake that ends with
       ``ERROR`` while the core is in reset.
     - ``+test=reset_core`` and ``+test=reset_ahb``, an access at each port
       in the first cycle and an AHB read during a core reset (*planned*)
   * - DR-7
     - Word 1 of a line holds a double error. A write of bytes 8 to 11 is
       acknowledged, and its write-back re-encodes the whole word with fresh
       check bits, so a later read of bytes 12 to 15 returns corrupt data as
       ``OKAY``.
     - serious
     - Fully covered words are encoded fresh, untouched words keep their old
       check field, and a partly covered uncorrectable word is written
       poisoned and counted with its line. ``ECC_INJECT`` lets the bench reach
       both paths through the ports.
     - ``tests/test_model.py`` (run, passes) and ``+test=ecc``, single and double
       errors in a touched, a partly touched and an untouched word (*planned*)
   * - DR-8
     - An equal mix of remote reads and writes needs 0.8 response flits a
       cycle over a reservation held about 15 cycles, so 12 flits. With 8
       transmit entries the link waits about a third of the time.
     - serious
     - A 16-entry transmit FIFO, both loops derived in the specification, and
       an equal mix of remote reads and writes in the window that measures
       ``flit_accept_pct``.
     - ``+test=workload``, ``FIGURE flit_accept_pct`` at 100 (*planned*)
   * - DR-9
     - The AHB domain holds about 200 flops and a partition chain 850 to
       1,000. Chains kept to one top domain could not be within 5% of each
       other without about 250 chains.
     - serious
     - Top chains may cross the top's domains, all on ``scan_clk0`` in test
       modes, with a lockup latch between clock trees. The common length is
       set from the partition's flop count.
     - chain report and the scan shift simulation through every chain
       (*planned*)
   * - DR-10
     - A combinational ready from XR back to the banks crosses the spine
       three times (about 940 um), about 1,170 ps in RVT against a 1,000 ps
       cycle. Per-bank response buses instead need about 3,400 spine tracks.
     - serious
     - Arbitrate one cycle ahead: a registered flag at RD, grants registered
       at the spine centre at the BO edge, and a shared AND-OR bus per port
       driven in the next cycle.
     - ``make top-place`` (BO to XR paths) and ``+test=workload``,
       ``FIGURE read_latency_cycles`` at 8 (*planned*)
   * - DR-11
     - Two input-queue entries a port leave no margin if the credit return
       is registered again at the top.
     - minor
     - Two entries only while XQ uses the bank's registered credit directly,
       otherwise three.
     - ``make model`` (credit loops) and ``+test=backpressure`` (*planned*)
   * - DR-12
     - With one fence outstanding a port, each fence stalls its port for a
       whole completion.
     - minor
     - Four fences a port, completing in order.
     - ``tests/test_model.py`` (run, passes) and ``+test=fence`` (*planned*)
   * - DR-13
     - A write-back holding the SRAM can push an isolated read past 8 cycles.
     - minor
     - Requests take the SRAM ahead of write-backs unless the WCB is full or
       a needed write-back has waited 4 SRAM cycles.
     - ``+test=workload``, ``FIGURE read_latency_cycles`` (*planned*)
   * - DR-14
     - The kit's SRAM simulation model ORs a write into the old word.
     - minor
     - The SRAM wrappers come with a simulation model of their own.
     - ``+test=random +seed=1``, overwrites read back (*planned*)
   * - DR-15
     - In the flow, an ICG whose test enable is held at 1 passes no edge in
       the timer, so shift hold is never repaired.
     - minor
     - ``scan_en`` and ``test_mode`` stay free in the flow's SDC. Sign-off
       modes set them by case analysis.
     - ``signoff run signoff/spm_bank.toml`` and
       ``signoff run signoff/ceiba_spm.toml``, hold in shift (*planned*)
   * - DR-16
     - A window is narrowed while a remote write waits at XQ, and the write
       lands after software closed the window.
     - minor
     - Checks use the shadows only at admission. Requests admitted before
       the register write completes are served under the old window, as the
       interface states.
     - ``+test=errors`` (*planned*)
   * - DR-17
     - One source point per bump reads about twice the drop of points on the
       straps under the pad, and the first bump reading gave each rail a
       50 um grid.
     - minor
     - The bumps are a 50 um checkerboard array, each fed as several points
       on the M9 straps under its pad.
     - ``signoff run signoff/ceiba_spm.toml``, static IR (*planned*)
   * - DR-18
     - The top's named registers and spine repeaters suggest about 20,000
       cells rather than 16,000.
     - minor
     - The estimate is corrected after the first synthesis, never padded or
       cut.
     - ``make top-synth``, the first top-level synthesis (*planned*)
   * - DR-19
     - The stock tree clocked the hardened blocks' flops up to 85 ps after
       the top's, which costs hold repair on about 1,260 bank inputs.
     - minor
     - XQ and XR are balanced to the partitions' clock insertion.
     - ``signoff run signoff/ceiba_spm.toml``, hold and hold-buffer share
       (*planned*)
   * - DR-20
     - SLVT leaks about 40 times RVT at SS and 100 C, so a 25% SLVT share can
       break the idle-power target on its own.
     - minor
     - The SLVT share is set from the idle target as well as from its cap.
     - idle-power and SLVT scripts at SS (*planned*)
   * - DR-21
     - A stream of partial writes to distinct lines of one bank drains at one
       per two cycles, below the stated acceptance.
     - minor
     - The specification counts it as a bank conflict, outside the
       conflict-free window.
     - ``make model`` (bank pipeline model) (*planned*)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - 1
     - A fence needs an entry of bank 2 written back, but a stream of requests
       to bank 2 takes every SRAM cycle ahead of it. The write-back never
       runs, so the fence and any ``FLUSH`` never complete.
     - serious
     - A write-back that has started, or that a fence or ``FLUSH`` needs,
       takes the SRAM after ``WRITEBACK_PATIENCE`` (4) lost SRAM cycles, for
       its read and again for its write.
     - ``+test=fence``, a fence under a request stream to one bank, and ``make
       model`` (*planned*)
     - not built yet (bank)
   * - 2
     - A write to line 5 is in BI in the cycle in which line 5's entry starts
       its idle write-back. The write merges at the next edge, after the RMW
       has taken the entry's data, and is lost.
     - serious
     - A write-back is not started for a line that matches a write in BI or
       a write being granted in that cycle.
     - ``make model`` (bank pipeline model) and ``+test=ordering`` (*planned*)
     - not built yet (bank)
   * - 3
     - The link is reset alone while a remote write has sent its header but
       not its data flit, and a remote fence is outstanding. The decoder then
       takes the first new header as write data, and the old fence's
       completion leaves on the restarted link with a tag the adapter may have
       reused.
     - serious
     - A link-only reset resets the flit decoder and encoder with the FIFOs.
       No credit is returned (``link_up`` low) until every remote request
       admitted before the reset, fences included, has finished and its
       response has been discarded.
     - ``+test=reset_link`` (*planned*)
     - fixed (top RTL)
   * - 4
     - After a reset of the slice's link unit the adapter keeps its old credit
       count and overruns the 16-entry receive FIFO.
     - serious
     - New output ``link_up`` (``clk_link``), low while either side of the
       link unit is in reset or draining. The adapter stops sending and
       restarts both credit counts on it.
     - ``+test=reset_link`` and ``+test=reset_core`` (*planned*)
     - fixed (top RTL)
   * - 5
     - The AHB domain is reset alone. Its registers return to zero, but the
       core's shadows keep the old ``BASE`` and windows, so software reads one
       setting while the ports decode another.
     - serious
     - Shadows reload when either the AHB or the core domain leaves reset. No
       new local or remote request is admitted from the reset's arrival in
       the core until that reload is done.
     - ``+test=reset_ahb`` (*planned*)
     - not built yet (register block)
   * - 6
     - A write is on the bus in cycle ``t`` and shows in the bank's report at
       the top only at ``t+3``. With one cycle of bus history, a fence can see
       every bank past ``e`` at ``t+2`` and complete before the write is held
       anywhere it looks.
     - serious
     - The bank's report is registered in the bank and again at the top, and
       the home agent includes each port's bus epoch from the current cycle
       and the two before.
     - ``make model`` and ``+test=fence`` (*planned*)
     - fixed (top RTL), not built yet (bank)

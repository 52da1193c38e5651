Ceiba-SPM design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below comes with a
failing case that was worked through the plan, and the plan was fixed before
the specification was written. A second review of the fixed plan gave the
six cases in the second table, and the two findings of the protocol models
were added to it. The first revision of the plan (partition boundary, reset
and epoch distribution) was reviewed in the same way, from the requirements,
the revised plan and the specification it changes, and gave the six findings
of the third table. The specification as changed for that revision was then
reviewed from the requirements and the specification alone, and gave the
twelve findings of the fourth table. The two later changes of the RTL, the
SRAM claim by read eligibility and the three-entry response queues, were
reviewed from the requirements, the specification and the interface note,
and gave the three findings and four ambiguities of the fifth table.

The last column names the test or run that covers each entry. A bench case
is named by the run list that holds it, as the design description gives it
(for example ``+test=model_cases,pipeline_cases``), or in the older entries
by its own ``+test`` value. The runs go with ``make bench`` or ``signoff run
signoff/ceiba_spm.toml --only bench``. Model runs are ``make model`` (every
configuration must finish with no error) and ``make model-broken`` (each
broken variant must give its own error), as the Protocol models note
describes. Flow runs are named by their make target and their record under
``runs/``. An entry that is not covered yet says so, with the reason.

On the current RTL (revision 1, with the favoured write and XR's pointers
split by phase, as in the fifth table) the slice bench passes 21 of 21 runs
and the partition bench 15 of 15, with ``local_accept_pct`` and
``flit_accept_pct`` of 100 and ``read_latency_cycles`` of 8, and ``make
xcheck`` passes. Mutants and coverage pass at both levels. Five mutants
survive and are listed with their reasons in ``signoff/pending``: bank 27
and 29, and top 1, 4 and 108. No test kills bank 29 or top 108 yet. The
results of the models and of the flow runs are those of the Protocol models
note and of the run records.

The bench cases of the third and fifth tables are written, and so are the
pipeline model's traces (``pipeline_cases``). The eight cases that the fourth
table names (``wcb_full_poison``, ``inject_stream``, ``stalled_errors``,
``epoch_wrap``, ``merged_sources``, ``poison_idle``, ``partial_stream`` and
``line_write_stream``) run in the lists of ``+test=ecc``,
``+test=errors,backpressure``, ``+test=stopped_bank,xr_rotation,read_write_mix``
and ``+test=flush_mixed``. The first seven run at both levels, and
``line_write_stream`` runs in the slice bench only. All eight pass in the slice
bench check (``signoff run signoff/ceiba_spm.toml --only design,bench``, 21 of
21 items) on the RTL of revision 1.

The RTL departs from the revised plan in two points, for timing and area:
the SRAM is claimed by an eligible read head rather than by the grant, and
the response queues have three entries. The specification states both, with
their reasons, and the fifth table gives their review.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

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
     - ``make model`` (pipeline-data, messages-bank) and ``make model-broken``
       (pipeline-data variants 1 and 2, messages-bank variant 1).
       ``+test=model_cases,pipeline_cases``: a partial write of either port
       landing in each cycle around the direct write-back of a whole-line
       write to its line, read back after a fence and a core reset.
       ``+test=ordering``: a write in each cycle of a fence-driven and of an
       idle write-back of its line, and a write to a line whose write-back
       started because its slot was needed.
   * - DR-2
     - At power-up no request is decoded and the busy and WCB flags are
       unknown, so a bank's root gate can stay closed through reset. Random
       WCB and response valids survive, since the scan flop has no reset pin.
     - serious
     - Every clock-gate enable includes the domain's synchronized reset. The
       root gates' enables are registers that are set from the second cycle
       of a core reset and stay set for three cycles after it.
     - ``make xcheck``, in which Icarus starts every flop and clock-gate latch
       unknown. ``+test=reset_core``, a core reset in mid-traffic.
   * - DR-3
     - All banks idle and gated with ``E`` = 9. A fence takes 9 and sets ``E``
       to 10, but no gate opens, so every registered bank epoch stays at 9
       and the fence hangs. A lone entry's idle counter stops with its clock.
     - serious
     - Root gates open while the WCB is not empty, while a fence or ``FLUSH``
       is outstanding, and for requests decoded at either port. Banks report
       their oldest epoch with a valid bit, the minimum is taken in ungated
       top logic, and XQ drives the bus epoch from ``E`` when idle.
     - ``+test=fence``: a fence from each port and a ``FLUSH`` with every
       bank gated, each within the completion bound (150 cycles before the
       revision, 410 after it). ``+test=workload``: reads around
       the idle write-back of a lone partial write in each bank.
   * - DR-4
     - Under the peak workload at least four banks hold an entry in every
       cycle, so a ``FLUSH`` that waits for every WCB to be empty never ends.
     - serious
     - ``FLUSH`` is a home-agent fence on a snapshot epoch. Its bit clears
       when every bank's epoch has passed it, within the specification's
       completion bound.
     - ``+test=workload``, a ``FLUSH`` under the peak workload within the
       bound (150 cycles before the revision, 410 after it). ``+test=fence``,
       fences and ``FLUSH`` under traffic.
   * - DR-5
     - Both receive pointers at 12 and the link reset alone. The write
       pointer returns to 0, so the core sees 20 entries or a torn value and
       replays old flits. A core reset alone does the same from the other side.
     - serious
     - Each crossing FIFO with its credits and reservations is reset as one
       unit, with both sides held until both have left reset. Credits go out
       only once both run, the adapter restarts its counts on ``link_up``, and
       responses for lost requests are not sent.
     - ``+test=reset_link`` and ``+test=reset_core``: each reset in
       mid-traffic, a stray write sent while ``link_up`` is low, and a request
       at each port in the first cycle after the reset. ``make model``
       (messages-link) and ``make model-broken`` (messages-link variants 3
       and 5).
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
     - ``+test=reset_core``: ``EPOCH`` read and ``FLUSH`` written during the
       reset end with ``ERROR``, ``BASE`` read in the first AHB cycle after
       it, a request at each port in the first cycle, and a core register read
       cut by a short reset at each step of its handshake.
       ``+test=reset_ahb``.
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
     - ``+test=ecc``: single and double errors in a touched, a partly touched
       and an untouched word in every bank, two words poisoned by one
       write-back, and 24 write-backs in a row that each poison four words.
       ``tests/test_model.py``.
   * - DR-8
     - An equal mix of remote reads and writes needs 0.8 response flits a
       cycle over a reservation held about 15 cycles, so 12 flits. With 8
       transmit entries the link waits about a third of the time.
     - serious
     - A 16-entry transmit FIFO, both loops derived in the specification, and
       an equal mix of remote reads and writes in the window that measures
       ``flit_accept_pct``.
     - ``+test=workload``, ``FIGURE flit_accept_pct`` of at least 100 as a
       sign-off goal.
   * - DR-9
     - The AHB domain holds about 200 flops and a partition chain 850 to
       1,000. Chains kept to one top domain could not be within 5% of each
       other without about 250 chains.
     - serious
     - Top chains may cross the top's domains, all on ``scan_clk0`` in test
       modes, with a lockup latch between clock trees. The common length is
       set from the partition's flop count.
     - ``make scan-describe scan-shift`` (top-06): 72 chains of 834 to 859
       flops with 13 lockup latches, and every chain shifted in its phase.
       Shift hold, and the margin of the lockup latches, wait for sign-off
       timing on a database with a clock tree.
   * - DR-10
     - A combinational ready from XR back to the banks crosses the spine
       three times (about 940 um), about 1,170 ps in RVT against a 1,000 ps
       cycle. Per-bank response buses instead need about 3,400 spine tracks.
     - serious
     - Arbitrate two cycles ahead, so that every path crosses the spine
       once: a registered flag at SA, grants registered at the spine centre at
       the RD edge and again in the bank at the BO edge, and a shared AND-OR
       bus per port driven from the bank's registers in the next cycle. XR
       holds three responses for its two grants in flight. The first fix
       (flag at RD, grant at BO, bus in the same cycle as the grant) still
       crossed the spine three times in one cycle.
     - ``+test=workload``, ``FIGURE read_latency_cycles`` of 8 and both
       accept figures of 100. ``make top-place`` on trial partition views
       (top-05): the round trip is gone, and the worst handshake path, the
       response fields through the OR into XR, misses by 72.2 ps before
       setup repair. On routed partition views (top-06) that path passes
       by 227.9 ps at placement, but the partition misses its 700 ps
       response output budget by 33.4 ps after global route. The shared
       bus also needs its OR along the spine: synthesis first made one OR
       tree beside XR, which brought every partition's bus to the centre and
       overflowed the top's global route (top-07). The OR now runs in kept
       ``spm_rsp_merge`` modules, column by column toward the centre. The
       partition meets a 640 ps response budget at sign-off (bank-10). At
       the top, the response flags into XR's arbiter miss by 177.2 ps after
       the tree (top-08), so the finding stays open for the top.
   * - DR-11
     - Two input-queue entries a port leave no margin if the credit return
       is registered again at the top.
     - minor
     - Two entries only while XQ uses the bank's registered credit directly,
       otherwise three. XQ now registers the credit again, since the direct
       path missed the placed top's period by 245.6 ps (top-07), and the
       queues have three entries, four with the landing register of the
       revision.
     - ``make model-broken`` (pipeline-data variant 8, a credit returned too
       early overflows the queue). ``+test=backpressure``.
       ``+test=model_cases,pipeline_cases``: remote writes and reads of one
       line, back to back and with short gaps, each answered once while the
       reads wait behind its write-back, and local reads of one bank in every
       cycle, taken without a lost cycle and answered in 8 cycles. The models run
       with a queue of one entry, so depth 3 is covered by the bench alone.
   * - DR-12
     - With one fence outstanding a port, each fence stalls its port for a
       whole completion.
     - minor
     - Four fences a port, completing in order.
     - ``+test=fence``, six fences back to back with the fifth waiting at the
       port. ``tests/test_model.py``.
   * - DR-13
     - A write-back holding the SRAM can push an isolated read past 8 cycles.
     - minor
     - Requests take the SRAM ahead of write-backs unless the WCB is full or
       a write-back access has lost 4 SRAM cycles.
     - ``+test=workload``: ``FIGURE read_latency_cycles``, and an isolated
       read of 8 cycles beside a write-back in progress, behind a fence that
       drains its bank, and around an idle write-back, in every bank.
   * - DR-14
     - The kit's SRAM simulation model ORs a write into the old word.
     - minor
     - The SRAM wrappers come with a simulation model of their own.
     - ``+test=random +seed=1`` and ``+test=random +seed=2``, overwrites read
       back.
   * - DR-15
     - In the flow, an ICG whose test enable is held at 1 passes no edge in
       the timer, so shift hold is never repaired.
     - minor
     - ``scan_en`` and ``test_mode`` stay free in the flow's SDC. Sign-off
       modes set them by case analysis.
     - ``make bank-grt`` (bank-07): shift hold +28.9 ps at SS and +5.0 ps at
       FF with sign-off's shift SDC. Still planned at the top and in
       ``signoff run``, since neither level has a routed database yet.
   * - DR-16
     - A window is narrowed while a remote write waits at XQ, and the write
       lands after software closed the window.
     - minor
     - Checks use the shadows only at admission. Requests admitted before
       the register write completes are served under the old window, as the
       interface states.
     - ``+test=errors``, a window narrowed and closed with remote requests in
       flight, and ``BASE`` moved with local requests in flight.
   * - DR-17
     - One source point per bump reads about twice the drop of points on the
       straps under the pad, and the first bump reading gave each rail a
       50 um grid.
     - minor
     - The bumps are a 50 um checkerboard array, each fed as several points
       on the M9 straps under its pad.
     - ``make top-bumps`` (top-02): 13 x 5 bumps, 198 VDD and 192 VSS source
       points. The static IR check itself is still planned, because the top
       has no routed database.
   * - DR-18
     - The top's named registers and spine repeaters suggest about 20,000
       cells rather than 16,000.
     - minor
     - The estimate is corrected after the first synthesis, never padded or
       cut.
     - ``make top-synth`` (top-01): 42,608 standard cells, mostly the two
       link FIFOs. The specification now carries the measured counts.
   * - DR-19
     - The stock tree clocked the hardened blocks' flops up to 85 ps after
       the top's, which costs hold repair on about 1,260 bank inputs.
     - minor
     - XQ and XR are balanced to the partitions' clock insertion.
     - Still planned: the top's clock tree is not built, so its hold and
       hold-buffer share are not measured. The bank alone has 3.49% of its
       cell area in hold buffers (bank-07).
   * - DR-20
     - SLVT leaks about 40 times RVT at SS and 100 C, so a 25% SLVT share can
       break the idle-power target on its own.
     - minor
     - The SLVT share is set from the idle target as well as from its cap.
     - bank-01, both levels built without SLVT. ``make cell-mix`` (SLVT share
       and hold-buffer area) and ``make idle-power`` (idle against full load,
       at SS), which read the latest database of each level.
   * - DR-21
     - A stream of partial writes to distinct lines of one bank drains at one
       per two cycles, below the stated acceptance.
     - minor
     - The specification counts it as a bank conflict, outside the
       conflict-free window.
     - ``+test=workload``, whose conflict-free window keeps the two ports on
       separate banks. The drain rate itself is not measured by any run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 24 24 12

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
     - ``+test=fence``: steady reads to one bank while a fence waits on its
       write-back, and in every bank a fence behind partial writes under
       steady reads from both ports. ``+test=model_cases,pipeline_cases``:
       fences of both ports within the bound behind read streams of both
       ports to the bank of a written line. ``make model-broken``
       (pipeline-data variant 6, messages-bank variant 4).
     - built (bank RTL)
   * - 2
     - A write to line 5 is in BI in the cycle in which line 5's entry starts
       its idle write-back. The write merges at the next edge, after the RMW
       has taken the entry's data, and is lost.
     - serious
     - A write-back is not started for a line that matches a write in BI or
       a write being granted in that cycle.
     - ``+test=ordering``: a write in each cycle around the idle write-back
       of its line, and a write granted in the cycle that a direct write-back
       is selected. ``+test=model_cases,pipeline_cases``, a partial write
       landing in each cycle around its line's direct write-back. ``make
       model-broken`` (pipeline-data variant 3).
     - built (bank RTL)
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
     - ``+test=reset_link``, a link reset in mid-traffic with fences in
       flight. ``make model-broken`` (messages-link variant 3).
     - built (top RTL)
   * - 4
     - After a reset of the slice's link unit the adapter keeps its old credit
       count and overruns the 16-entry receive FIFO.
     - serious
     - New output ``link_up`` (``clk_link``), low while either side of the
       link unit is in reset or draining. The adapter stops sending and
       restarts both credit counts on it.
     - ``+test=reset_link`` (``link_up`` low during the reset and rising
       within 3,000 cycles) and ``+test=reset_core``. ``make model-broken``
       (messages-link variant 5).
     - built (top RTL)
   * - 5
     - The AHB domain is reset alone. Its registers return to zero, but the
       core's shadows keep the old ``BASE`` and windows, so software reads one
       setting while the ports decode another.
     - serious
     - Shadows reload when either the AHB or the core domain leaves reset. No
       new local or remote request is admitted from the reset's arrival in
       the core until that reload is done.
     - ``+test=reset_ahb``: ``local_req_ready`` low during the AHB reset,
       ``BASE`` read in the first cycle after it, requests at each port in
       the first cycle, and the reset values in force afterwards.
     - built (register block)
   * - 6
     - A write is on the bus in cycle ``t`` and shows in the bank's report at
       the top only at ``t+3``. With one cycle of bus history, a fence can see
       every bank past ``e`` at ``t+2`` and complete before the write is held
       anywhere it looks.
     - serious
     - The bank's report is registered in the bank and again at the top, and
       the home agent includes each port's bus epoch from the current cycle
       and the two before.
     - ``make model-broken`` (pipeline-fences variant 4). ``+test=fence``, a
       partial write in each bank with a fence right behind it, and a core
       reset at each fence completion that must keep every write the fence
       covers, among them a local write held in an input queue while a
       younger write fills the last buffer entry. ``+test=fence`` also puts
       a partial write in the fourth WCB entry of each bank under steady
       reads, compares ``BANK_EPOCH`` with ``EPOCH`` while it waits, and
       resets the core at the completion of a fence. It fails with a report
       bit forced for every entry, but not on surviving mutant bank 29, where
       the write most likely never sits alone in entry 3.
       ``+test=model_cases,pipeline_cases``: fences one to three cycles
       behind a write of the same port, and a read of the written line with a
       fence behind it on the other port, each checked by a core reset at
       the fence's completion, with at least 12 fences that must cover their
       write. These checks were not seen to fail with two cycles of bus
       history (variant 9) or with an entry that keeps its newest epoch
       (variant 5), so they are not shown to detect either.
     - built (bank and top RTL)
   * - Model finding 1
     - Both ports write line ``L`` in most cycles. Each write in BI or being
       granted holds off the start of ``L``'s needed write-back, and the SRAM
       patience does not help because the write-back has not started, so a
       fence waiting on it never completes.
     - serious
     - Start patience: after ``WRITEBACK_PATIENCE`` (4) cycles in which only
       the start compare blocked the write-back, the arbiter grants no write
       to its line until it starts.
     - ``+test=model_cases,pipeline_cases``. The model cases have both
       ports writing one line as fast as they can with fences and a
       ``FLUSH`` meanwhile, the model's eight-request trace at 19 relative
       offsets of the two ports, and in each bank twelve whole-line writes
       to one line back to back, of which the first six must be answered in
       8 cycles and a later one held. The pipeline cases bound the fences of
       both ports while one port writes a line every other cycle and while
       both write it in every cycle they can. ``make model-broken``
       (pipeline-data variant 7).
     - built (bank RTL)
   * - Model finding 2
     - ``link_up`` falls and rises again while a transmit credit that the
       adapter sent before the fall is still on the wire. The slice counts it
       after the rise on top of the fresh credits, and holds more credits than
       the adapter has buffer.
     - serious
     - ``link_up`` stays low for at least 32 ``clk_link`` cycles, and the
       adapter delivers every flit and credit within 16 cycles of seeing it
       fall.
     - ``+test=model_cases``, link reset pulses against an adapter that takes
       up to 16 cycles to deliver, half of them just after ``link_up`` rises.
       ``+test=random +seed=2`` with the same slow adapter. ``make
       model-broken`` (messages-link variant 2).
     - built (top RTL)

Review of plan revision 1
-------------------------

The revision removes BI, lands every functional partition input in a
register, gives each partition a reset register of its own and lands the
drain epoch in the bank. The failing cases below were worked through the
plan as revised and through the specification before it. The specification
as changed for the revision was reviewed again, and its findings are in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The response leaves the bank's grant register through its fanout to
       268 AND gates (286 ps in the routed partition), then crosses about
       300 um of spine, the column and centre ORs and XR's source
       multiplexer (667 ps at the top). About 960 ps from register to XR's
       D pin before any skew, while the partitions were clocked 88 to 167 ps
       after the top. Port budgets that set the top's side from a wire rate
       cannot hold it.
     - serious
     - Each crossing gets its own budget from the measured paths. The home
       agent's and the error queue's responses join the OR bus, so that XR's
       register takes the merged bus without a source multiplexer. The centre
       level of the OR sits in XR, where synthesis sizes it for its load, the
       grant register has five copies (four for the bus, one for the queue),
       and the trunks are balanced so that no partition is clocked late.
     - Not covered yet. The revised RTL is synthesized, and the crossing
       budgets are set from the top placed on it. Then the partition's port
       budgets in ``make signoff-spm_bank``, the bank-to-XR paths in ``make
       top-grt`` and the routed top, and ``make flat-timing``. The measured figures come from top-02, bank-10 and
       top-14. ``+test=workload`` keeps ``read_latency_cycles`` at 8 with the
       merged bus.
   * - RV-2
     - A read to a stopped bank with an empty WCB. The root gate opens from
       LI's decode and XQ's bus valid, but the busy term for the next edge
       came from the request pins, which the boundary rule removes. The RD
       edge is gated, the response reaches its head two cycles late, XR takes
       a stale head, the real response is dropped, and the flag earns a
       second grant. A write acknowledge fails the same way.
     - serious
     - ``home_busy`` is set from the landing register, and the root gate
       takes a registered copy of XQ's bus valid, which covers the edge
       before ``home_busy`` does.
     - ``+test=stopped_bank,xr_rotation,read_write_mix``. In every bank,
       once every bank has stopped its clock, the stopped-bank case sends
       isolated local and remote reads and writes, and back-to-back pairs
       from one port and from both. Each request gets one response and
       the right data. When the local port sends alone, its requests are
       taken in consecutive cycles and answered in 8 cycles. A remote read
       and a remote write take as long into a stopped bank as into a running
       one.
       It passes on the current RTL. ``make xcheck`` for the reset path of
       the new enable term.
   * - RV-3
     - Four-entry queues add about 626 flops a partition and removing BI
       saves about 313, so the cells grow by about 200 to 300 um2. At the
       frozen outline that is 55.5 to 56% starting utilization, and at 54%
       the die grows by 9 to 12 um in width.
     - serious
     - The partition and die outlines are derived again at 54% from the
       first synthesis of the revised RTL, within the area goals of
       16,000 um2 for the partition and 211,000 um2 for the die. The choice
       of BI over RD counted area as well as timing.
     - ``make bank-check`` and ``make top-check`` (utilization, pin sides,
       keep-outs) and the ``die_area_um2`` goals of both sign-off
       configurations. The partition is 151.200 x 102.060 um (15,431 um2)
       at 54% (bank-11). The floorplan stage of the revised top has a die of
       672.192 x 305.100 um, 205,086 um2 against the goal of 211,000 um2,
       with the partition at that outline (top-16).
   * - RV-4
     - Read literally, the boundary rule lands ``scan_en`` in a register, so
       the first shift edge of every load captures. A queue entry's gate
       enable cannot include a write select under the rule either.
     - minor
     - The test inputs and ``clk`` are exempt. Each port has one landing
       register, gated by its valid pin alone, and the stored entries load
       from it.
     - ``make scan-entry-check`` (``scan_en`` reaches every SE pin through
       buffers alone), ``make scan-shift`` through every chain, and the port
       register checks of ``make signoff-spm_bank``. Not run on the revised
       RTL yet.
   * - RV-5
     - If RD were removed and BI kept, a request that lands at ``k+2`` would
       be compared only by ``k+4``, two cycles from the input register,
       against the requirement of one.
     - minor
     - BI is removed instead, and the compare of both registered heads runs
       beside the arbiter in the cycle into SA, with the hit select by the
       grant behind it.
     - ``make model`` on the new stage table, which passes, with two cycles
       of bus history failing (bank-11). ``+test=model_cases,pipeline_cases``:
       a read of either port moved a cycle at a time across a partial or
       whole-line write of its line from the other port, and right behind it
       on the same port, which includes the read right behind a missing
       write (variant 10).
       ``+test=ordering``. The partition's setup at global route (bank-11)
       misses by 11.4 ps at the clock-gate checks of stored queue entries and
       at the response outputs, while internal paths keep at least +0.8 ps.
       ``make signoff-spm_bank`` has not run on the revised partition.
   * - RV-6
     - The ``FLUSH`` completion bound was counted for three-entry queues
       with no landing cycle.
     - minor
     - The bound is counted again for four-entry queues, the landed drain
       epoch and the write-back prepared a cycle ahead, as 410 core cycles
       (*estimate*, see RS-8). The bus history stays at three cycles, because
       the landing register is in the epoch report one cycle after landing,
       as the queue was before.
     - ``+test=flush_mixed``: a ``FLUSH`` within 410 cycles under mixed
       reads and writes of both ports over all banks, and over two banks with
       more lines than a WCB holds, written once, written twice, and followed
       by a core reset, after which every write acknowledged before the
       ``FLUSH`` must remain.
       Also the drain cases of RS-8. ``+test=workload`` with its
       ``FLUSH``.

Review of the changed specification
-----------------------------------

The specification and the interface note as changed for the first revision
were reviewed from the requirements alone. Edges are counted as in the stage
table, with the request handshake at edge ``k``. Each case was checked
against the RTL of record and the revised RTL. In seven of them (RS-1 to RS-6
and RS-8) the RTL already keeps a rule that the specification had left out or
misstated, and the specification now states it. RS-7 and RS-12 are behaviour
that we keep and now state, RS-9 is an exception that the boundary rule
allows, RS-10 needs a placement rule in the top's flow, and RS-11 is a set of
stale figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - Bank 0 holds three partial entries and one free. A poison backlog of
       27 events holds the oldest entry's start while a remote write takes
       the last free entry. Read as written ("only one entry is free"), no
       start rule holds with none free, and remote writes to the bank wait
       for as long as local reads keep the idle rule from firing.
     - serious
     - None in the RTL, which starts the oldest unstarted entry while at most
       one entry is free, so the entry starts once the backlog is down to 23.
       The specification now says "at most one", that a head waiting in a
       queue counts as a request for the idle rule, and that a full WCB holds
       reads only while a write-back access is prepared.
     - ``+test=ecc,inject_stream,poison_idle,wcb_full_poison``. Local
       partial writes to 20 lines of bank 0 with double errors in all four
       words poison four words each at their write-back, so the backlog
       passes 23 while the buffer fills, and two remote partial writes follow
       at 14 offsets. The last free entry thus goes to a remote or a local
       write while the start is held. Every write must be answered within
       2,000 cycles of local reads, ``ECC_POISONED`` must grow by exactly
       four for each write-back, and every line is read back from both ports.
       It passes. On a bank that stops wanting the start once its buffer is
       full under the hold, the writes are never answered and the case
       fails.
   * - RS-2
     - ``ECC_INJECT`` armed for bank 3 while both ports stream whole-line
       writes to it. The landed valid stays high for two SRAM edges after
       the write that took the mask, so up to three lines could be written
       with it.
     - serious
     - None in the RTL. The bank sets an applied flag at the write that takes
       the mask and clears it only when the landed valid is low, and the home
       agent drops the valid for at least one cycle after every done pulse.
       Both notes now state that one arming is applied to exactly one write.
     - ``+test=ecc`` (an injection armed under traffic lands on one write).
       ``+test=ecc,inject_stream,poison_idle,wcb_full_poison``. Both ports
       stream whole-line writes to bank 3, then bank 0, each line written
       once, while ``ECC_INJECT`` is armed with one bit, with two bits, and
       twice in a row, and polled until each arming is applied. Exactly one
       line for each arming must read ``CORRECTED`` or ``UNCORRECTABLE``,
       every line's data must match outside the injected word, and the
       counters must agree. It passes. Without the bank's applied flag three
       lines take each arming and the case fails.
   * - RS-3
     - ``local_rsp_ready`` held low while the local port sends a ``BASE``
       mismatch in every cycle. None of the stated ready conditions holds,
       so the errors would need unbounded storage, and fence completions
       likewise if a fence left its queue at completion.
     - serious
     - None in the RTL. XQ holds one error in its stage register until XR
       grants it and takes no request meanwhile, and a fence stays in the
       home agent's queue until XR grants its completion, so the port stops.
       The specification and the interface note now give these ready
       conditions.
     - ``+test=backpressure`` (local responses held back).
       ``+test=errors,backpressure,stalled_errors,merged_sources``. ``BASE``
       mismatches and reserved ops, fences, and both mixed are queued at the
       local port with ``local_rsp_ready`` held low for 400 cycles, and at
       the remote port with the adapter's receive buffer held full. Each port
       must stop taking requests, the local port without handing out a
       response (it takes 8, 12 and 9 of 40, 24 and 40), and every request
       must be answered exactly once after the release. It passes. With XQ taking
       requests while its error register waits, the local port does not stop
       and errors are lost, and the case fails.
   * - RS-4
     - ``E`` = 255, a partial write of epoch 255 in bank 2, a fence takes 255
       and a write of epoch 0 lands in the bank. A plain minimum reports 0,
       and the fence completes while the older write is still in the WCB.
     - serious
     - None in the RTL. The bank, like the home agent, compares epochs by
       serial-number distance. The specification now states the order, and
       replaces the count of ten live epochs, which a replaced ``FLUSH``
       breaks, with a span that the home agent bounds by holding ``E``
       (specification, *Epoch span*).
     - ``+test=flush_mixed,epoch_wrap``. Fences bring ``E`` to 255, two
       partial writes of epoch 255 enter bank 2 from the local port or bank 0
       from the remote port, and a fence of the same port takes 255. Three
       cycles after the fence a write of epoch 0 lands in the bank, to
       another line or merging into the younger held entry, while reads of
       the bank from both ports hold back the write-backs. A core reset at
       the fence's response must keep both partial writes, which are read
       back from both ports. It passes. With the bank's report taken as a
       plain minimum the fence is answered early, the reset loses a write and
       the case fails.
   * - RS-5
     - Read as "loaded at the edge of its registered grant", a fence
       completion's register takes F1 at ``c+1`` and F2 at ``c+2``, so F2 is
       sent twice and F1 never.
     - serious
     - None in the RTL. XR's grant register is the clock-gate enable of the
       source's response register, which takes the queue head at ``c+2`` as
       the source pops, drives the bus under the grant registered twice, and
       is not granted again in the next cycle. The specification now names
       the edges.
     - ``+test=errors,backpressure,stalled_errors,merged_sources``. Fences,
       errors, the two alternating, and both mixed with reads of every bank
       are queued back to back, 24 at the local port and 12 at the remote
       port, with responses taken at once and at random, and then fences of
       both ports together. Each tag must be answered exactly once and the
       fences in order. It passes. With the fence queue popped at the edge
       that registers the grant, a cycle before the response register takes
       its head, no fence is answered and the case fails.
   * - RS-6
     - The last write-back of an idle bank poisons four words. The list of
       ``home_busy`` terms left out the poison backlog and the event pulses,
       so the clock could stop with events pending and ``ECC_POISONED``
       counting the frozen pulse in every cycle.
     - minor
     - None in the RTL, whose busy includes the backlog, the injection flag
       and every event pulse register. Both notes now list
       them.
     - ``+test=ecc`` (four words poisoned by one write-back).
       ``+test=ecc,inject_stream,poison_idle,wcb_full_poison``. In every bank
       a lone partial write to a line with double errors in all four words,
       and in bank 0 three such writes, are written back by the idle rule.
       ``ECC_POISONED``, read once the bank has stopped its clock, must have
       grown by four for each line and must not move in 400 more cycles, and
       ``ECC_POISON_LINE`` must name a written line. It passes. With the
       backlog and the poison pulse left out of ``home_busy``, the count
       grows by 252 and keeps growing while the bank is stopped, and the case
       fails.
   * - RS-7
     - A whole-line write to bank 0 and reads of bank 0 at edges 1 to 8 from
       one port. The write-back loses four SRAM edges, reads are held for a
       cycle, and the read of edge 8 takes 9 cycles, against "never
       delayed past 8 cycles".
     - minor
     - Not a fault of the design. The patience keeps a read stream from
       locking a line for as long as it lasts, and the requirement's 8 cycles
       is without contention. Both notes now state when a read takes 8
       cycles and that each hold adds one.
     - ``+test=ordering,read_stream,read_after_writes,read_near_full_wcb``.
       The read stream case sends the case above with each request taken at
       its edge, checks 8 cycles for the write and the reads of edges 1 to
       7, and 9 cycles for the read of edge 8. ``+test=workload`` keeps
       ``read_latency_cycles`` at 8.
   * - RS-8
     - The completion bound counted only the write-backs that the drain
       needs. An access of another write-back, prepared or in flight first,
       can take the SRAM ahead of a needed one, and the specification did
       not say which goes.
     - minor
     - None in the RTL, which has one operation register that a prepared
       access keeps until it goes, merged writes first and then starts of
       entries that the drain covers. The specification now states this
       order, adds up to four such accesses ahead of each needed write-back,
       and gives the bound as 410 cycles, for traffic in which both ports
       keep taking responses. The count was redone on the RTL, with the first
       needed start at the sixth edge after the fence takes its epoch and
       every access going within 5 edges, and still comes to 410.
     - ``+test=flush_mixed`` against 410 cycles, polled over AHB. Two
       partial entries in bank 1 or 5 that only the drain writes back wait,
       while the other port reads the bank and the writing port either reads
       it too or writes whole lines of newer epochs, whose direct write-backs
       take the SRAM beside the needed ones. A core reset after the
       ``FLUSH`` checks the partial writes in the SRAM. The case fails on a
       home agent whose drain is held low.
   * - RS-9
     - ``P_req_valid`` drives about 20 clock-gate enables of the landing
       register through an OR with the landed reset, against "no logic
       between the pin and the register", with no budget.
     - minor
     - Not a fault. The rule allows the port's valid pin as the landing
       register's gate enable. The specification now states the exception,
       and the 600 ps input budget leaves the bank 370 ps to its landing
       register or these gates.
     - The port budgets in ``make signoff-spm_bank`` on the revised
       partition (bank-13): SIGNOFF PASS with these budgets, its slack,
       constrained and sdc checks included.
   * - RS-10
     - The root gate needs the decode term from LI in cycle ``k`` for a
       stopped bank. From LI at the east end to the gate of ``u_bank0`` is
       500 to 575 um, 750 to 860 ps at 1.5 ps/um, which an enable register
       beside its gate cannot meet.
     - minor
     - The enable registers were placed freely. They are now held to the
       centre region with XQ, and the specification budgets both halves of
       the path (about 510 ps and 500 ps of wire). The placement stage of
       the top's flow must add them to the region.
     - ``+test=stopped_bank,xr_rotation,read_write_mix``, which passes on the
       current RTL (see RV-2). ``make top-grt`` on the revised top (top-18),
       whose placement stage holds the enable registers at the middle of the
       spine: at global route no clk_core path into or out of them is among
       the 40 worst, which reach -199.1 ps. The revised top is routed
       (top-19), but ``make flat-timing`` has not run, because its ECO and
       views had not completed.
   * - RS-11
     - Stale figures: the bank outline of top-06 as current, the pin pitch
       on 146.880 um, 6,472 flops against 6,471 in the scan table, 1,333 M2
       tracks for 222 rows on a 60 um spine, and a response queue sentence
       about the grant into BI.
     - minor
     - Corrected to the frozen outline, 0.122 um pin spacing, 6,471 flops,
       the 90 um spine (3,624 usable tracks, 52% used) and the response
       queue's margin. The centre region is 80 um, as the flow has it.
     - None needed. The figures come from bank-10, top-08, the chain
       description and the floorplan script.
   * - RS-12
     - A stream of partial writes to distinct lines of one bank from one
       port drains at one per two cycles, although requests to one bank are
       to be served one per cycle. This predates the revision.
     - minor
     - None. Each partial write needs an SRAM read and an SRAM write on the
       bank's one SRAM port, and a larger WCB only absorbs a longer burst.
       The specification states it as a known limitation against the
       requirement.
     - ``+test=stopped_bank,xr_rotation,read_write_mix,partial_stream,line_write_stream``.
       The local port sends 160 partial writes to distinct lines of bank 0, then
       of bank 5, and the rate is taken between the handshakes of the 17th
       and the 160th write. It measures 0.500 writes per cycle in both banks
       and must lie within 0.48 to 0.52, every write answered exactly once
       and every line read back. It passes. A stream of whole-line writes in
       its place measures 0.799 and fails the check. ``+test=workload`` does
       not contain such a stream.
   * - RS-13
     - Found while writing the RS-12 case. A stream of whole-line writes to
       one bank from one port is taken at 0.799 per cycle, although requests
       to one bank are to be served one per cycle. Each write holds its WCB
       entry for three cycles after SA, so at most four fit in five cycles.
     - minor
     - None in the RTL. The specification now states it as a second known
       limitation against the requirement.
     - ``+test=stopped_bank,xr_rotation,read_write_mix,partial_stream,line_write_stream``.
       The local port sends 160 whole-line writes to distinct lines of bank
       0, then of bank 5, and the rate is taken between the handshakes of
       the 16th and the 160th write, 36 groups of four. It measures 0.800
       writes per cycle (144 in 180 cycles) in both banks and fails below
       four in five, and every write must be answered exactly once and every
       line read back. It passes, and with the bound raised to 0.9 it fails
       in both banks. The 0.799 of the earlier variant came from the window
       of ``partial_stream``, 143 intervals in 179 cycles, which ends inside
       a group.

Review of SRAM priority and response queue depth
------------------------------------------------

The SRAM claim by read eligibility and the three-entry response queues were
reviewed from the requirements, the specification and the interface note,
with the cases worked by hand through the stage table. SP-1 to SP-3 are
findings and SP-4 to SP-7 are ambiguities on which a case depends. The
review found the response queues sound (a full-rate stream, a refused flag
in it, a stalled port beside a busy one, and remote responses refused by
XR), as well as the data order under the eligibility rule, the bound of 5
edges per access and the recount of the completion bound. Its count of that
bound assumed a fair XR, and SP-4 showed where XR was not fair until its
pointers were split by phase.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Local reads of bank 0 in every cycle against remote whole-line
       writes to bank 0 at the link's 0.4 per cycle. An eligible read that
       lost the grant to a write left the SRAM edge unused while a
       write-back access waited, and the bank settled at one read, one write
       and one unused edge in three cycles, 0.667 requests per cycle.
     - serious
     - In the RTL (``spm_bank_arbiter``). While an access waits and the
       round robin turns to a write of the other port with response room, no
       read is eligible and the access takes the edge. The write is granted
       if the WCB compare allows it. The rule uses registered state alone.
       The specification states it under *SRAM priority*, with the measured
       rates.
     - A stand-alone throughput run of the partition at revision 1, which is
       not a project test: 0.666 requests per cycle before and 1.000 after
       (0.600 reads, 0.400 writes, no unused edge), and 0.500 before and
       0.666 after with two-word partial writes. The slice bench (21 of 21
       runs), the partition bench (15 of 15) and ``make xcheck`` pass on the
       changed RTL. ``+test=stopped_bank,xr_rotation,read_write_mix``: the
       case above in the slice, with remote writes taken at 0.38 per cycle
       or more and both ports together at 0.98 or more. It measures 1.000
       requests per cycle.
   * - SP-2
     - The documents' read stream (a whole-line write to bank 0 at edge 0,
       reads of bank 0 at edges 1 to 8) with a read of bank 1 at edge 9. Both
       flag in one cycle and XR refuses one of them, so one read is 3 cycles
       later than the stated rule allows. Also a whole-line write to line X
       of bank 0 at edges 0 and 4 and a read of bank 0 at edge 5: the second
       write is held behind the write-back of X, and the read takes 9 cycles
       with no hold of reads anywhere.
     - minor
     - None in the RTL. The interface note now gives one rule: 8 cycles,
       plus the cycles by which the bank grants the read late (holds of the
       read or a request ahead of it, the favoured write included, and
       grants of the other port), plus 3 for each refusal of its flag at XR.
       The specification refers to it. Under XR's round robin the first case
       gives 12 cycles to the read of edge 8 and 8 to the read of edge 9.
     - ``+test=ordering,read_stream,read_after_writes,read_near_full_wcb``.
       The read stream case of RS-7 also runs both cases above, with 12
       cycles for the read of edge 8 and 8 for the read of bank 1, and 9
       cycles for the read behind the held write.
   * - SP-3
     - Four partial writes to distinct lines of bank 0 at edges 0 to 3 and a
       read of bank 0 at edge 6, with nothing else in flight. The WCB is full
       from edge 7 and the oldest entry's read-modify-write enters the
       register at edge 8, so the read is held in cycle 8, against "an
       isolated read never meets a hold".
     - minor
     - None in the RTL. The specification now says that a read with no
       other request at its bank is held only when its WCB is full and an
       access waits,
       and defines the isolated read of ``read_latency_cycles`` as the
       testbench sends it: one local read of bank 0 after every earlier
       request has been answered and 150 more cycles have passed, with every
       WCB empty and nothing else in flight.
     - ``+test=workload`` (``read_latency_cycles`` of 8 for that read).
       ``+test=ordering,read_stream,read_after_writes,read_near_full_wcb``:
       the case above, with each request taken at its edge, the writes
       answered in 8 cycles and the read in 9 or more.
   * - SP-4
     - Ambiguity: XR's policy was not stated. The RTL grants by round robin
       over bank 0 to bank 7, fence completion and error register, which
       bounds the wait of a source that flags in every cycle at nine grants.
       A refused bank flags again only three cycles later. With local reads
       of banks 1, 2 and 3 in turn in every cycle, a response of bank 0
       flagged in bank 2's cycle loses to bank 2 at each of its flags, for as
       long as the rotation lasts, although the port takes every response.
     - serious
     - Fixed in XR: one round-robin pointer for each phase of three cycles,
       so a returning flag only meets grants of its own phase, each of which
       moves the pointer closer to it. A source is granted at its tenth flag
       with room at the latest, within 27 cycles without stalls. The
       specification states the rule and the bound under *Pipeline and the
       local read budget*.
     - A stand-alone simulation of XR with the real response queues at
       revision 1, which is not a project test: bank 0 waited 879 cycles
       (293 refusals) before the change and 3 cycles after it; random runs
       of five seeds reached 27 cycles and 9 refusals exactly and never more.
       Slice bench 21 of 21 after the change.
       ``+test=stopped_bank,xr_rotation,read_write_mix``: the rotation above
       with one read of bank 0 in one of three slots, and one or two remote
       reads of bank 0 sent 16 to 30 cycles in, which move its flag into
       another bank's phase. Every read must be answered within 37 cycles
       (8 + 2 + 27). On XR with one shared pointer the case fails, with a
       read of bank 0 answered in 69 cycles.
   * - SP-5
     - Ambiguity: whether a write in SA makes the WCB full for the read hold.
       The answer moves a read's hold by one cycle near a full WCB.
     - minor
     - None in the RTL, where full means four valid entries, so a write in
       SA does not count. It counts only for the free entry that a write
       needs. Both notes now say so.
     - ``+test=ordering,read_stream,read_after_writes,read_near_full_wcb``:
       partial writes at edges 0 to 2 and 5, and a read at edge 6, which is at
       the head while three entries are valid, the fourth write is in SA and
       an access waits. The read must be answered in 8 cycles.
   * - SP-6
     - Ambiguity: the pick timing was given only for drain starts. SP-3
       depends on it.
     - minor
     - None in the RTL. The specification now states it under
       *Write-combining buffer*: an entry is picked at the first edge after
       the edge that gives it a start reason, and enters the register at the
       next edge unless the start is held. A drain start takes two edges
       more. The second pick starts without a new pick.
     - ``+test=ordering,read_stream,read_after_writes,read_near_full_wcb``
       (the case of SP-3), whose expected latency rests on this timing.
   * - SP-7
     - Ambiguity: "holds SRAM priority" was still a reason to hold a write
       to the line of the next write-back, but was no longer defined.
     - minor
     - None in the RTL. The term is gone. The write is held when that
       write-back can enter the register at the next edge and the bank holds
       reads in that cycle, since the held access then goes and the start
       enters the register at the same edge, and a write to its line granted
       then would put the start off.
     - None needed, as only the wording changed.

Ceiba-SPM specification
=======================

Ceiba-SPM is one 64 KB scratchpad slice of a multi-die AI accelerator, with
the home agent that orders writes to it. It is built in ASAP7 for a 1.0 GHz
core clock and hardened in two levels. The bank partition ``spm_bank`` holds
256 lines of 32 bytes and is placed eight times (``u_bank0`` to ``u_bank7``).
The top level ``ceiba_spm`` holds the local port, the link unit and remote
port, the request and response crossbars, the home agent, the AHB-Lite
registers and the clock root.

What is seen at the ports and registers (address map, operations, status
codes, flit formats, the register map and the effect of each reset) is given
in the Ceiba-SPM interface note and is not repeated here. This note says how
the slice produces that behaviour, and derives its floorplan, clocking and
budgets. Figures marked *estimate* rest on the plan's cell counts, on the
abstract SRAM views or on assumptions stated beside them, and are replaced by
measured figures as the flow produces them. A measured figure names the run
record under ``runs/`` that produced it (for example bank-06).

This note describes release 1.0, commit b6f49d1, which is revision 1 of the
architecture. In release 1.0 the partition is signed off and the top is not:
its open items are listed in the README and in release-1.0.

Function and data flow
----------------------

A request enters at the local port on the east edge, or as one or two flits
at the link port on the west edge. Each port checks its own requests
(``BASE``, the operation, and for the remote port the windows) and sends
errors straight to the response crossbar, so a failing request never reaches
a bank. A read or write then passes the request crossbar (XQ) to the bank
picked by ``addr[7:5]``. A fence goes to the home agent instead.

We pick the bank with the low line-address bits so that a stream of
consecutive lines spreads over all eight banks. A bank serves one request per
cycle, as the banked data memory of the APARA Timing Model does (section
*Data memory*), and requests to one bank queue behind each other.

- Each port is in order up to the crossbar. Requests of one port to one bank
  are served in order, because a bank's input queue is a FIFO per port.
- A write is acknowledged once its bank has taken it into the write-combining
  buffer (WCB). The WCB is the ordering point for its line.
- Requests of the two ports that meet at one bank in the same cycle are
  ordered by the bank's arbiter. Either order is allowed.
- Every write carries the global epoch ``E``. Fences and ``FLUSH`` wait on
  epochs, as described under *Home agent*.
- Responses leave through the response crossbar (XR), which arbitrates per
  port over the eight banks, the home agent and the port's error register
  in XQ.

Pipeline and the local read budget
----------------------------------

The local read takes exactly 8 core cycles from the request handshake to the
response handshake. Every stage is a register, and each is placed where the
table says. Only XQ and XR may be removed, and only if placed timing allows
it. No stage may be added.

The table counts edges from the request handshake at edge ``k``.

====  =====  ==================  ====================================================
Edge  Stage  Placed in           Loaded with
====  =====  ==================  ====================================================
k     LI     top, east           the request, into one of two entries, with ``BASE`` compared in four groups
k+1   XQ     top, spine centre   the request, with its bank decoded, credit taken, epoch
k+2   BL     bank, port edge     the port's landing register, gated by the port's valid pin alone
k+3   SA     bank, SRAM          the arbiter's grant from the registered heads, with the WCB hit index and the request's fields, and the SRAM address of an eligible read (inside the macro)
k+4   RD     bank, SRAM pins     raw SRAM data and the forwarded WCB bytes
k+5   BO     bank, port edge     corrected and merged line, at the response queue head
k+6   XR     top, spine centre   the merged response bus of the port
k+7   LO     top, east           the response, into one of two entries, ``local_rsp_valid`` high
====  =====  ==================  ====================================================

The response handshake is at edge ``k+8`` when ``local_rsp_ready`` is high.
A write acknowledge follows the same stages, so it also takes 8 cycles.

A request cycle that crosses the spine is wire alone, from a register on one
side to a register on the other (see *Partition boundary*). Because the
landing register takes a cycle of its own, the arbiter, the WCB compare and
the hit select share the cycle into SA, and the bank has no input register
behind the arbiter (BI). We chose that over merging RD into BO, because the
partition's internal paths at global route (SS, ``func``, the partition
rebuilt in top-13) have RD to BO at +14.1 ps over 19 logic levels
(``rd_raw_data_q`` into the response queue entries), and the SRAM's
clock-to-output alone is 218 ps in its Liberty view, so RD merged into BO
would miss by about 200 ps. The arbiter into BI was at +15 ps over 16 levels,
most of it the grant's fanout into the 256-bit multiplexer. The compare of the
two registered heads runs beside the arbiter and needs only a 2:1 select by
the grant behind it.

Credits between XQ and the banks
   XQ keeps one credit counter per port and bank, which starts at
   ``BANK_QUEUE_DEPTH`` (4). It sends a request only with a credit. The bank
   pulses ``P_req_credit`` from a register for each request that the arbiter
   grants out of that port's queue, and XQ registers the pulse again before
   it counts, because the pulse crosses up to half the spine. The loop is
   four cycles, as derived under *Bank queue depth*, so four entries keep one
   request per cycle flowing to one bank.

Responses two cycles ahead
   Every path of the response handshake crosses the spine once, from a
   register on one side to a register on the other. At the SA edge a bank
   registers ``P_rsp_valid`` for the port of the request that the arbiter
   grants into SA, which promises a response head two cycles later. The XR
   arbiters at the spine centre register one grant per port at the RD edge.
   The bank lands the grant (``P_rsp_ready``) at the BO edge in five copies
   of its grant register, drives its head on the port's response bus in the
   next cycle and pops its queue at the XR edge. Four of the copies each gate
   a quarter (67) of the port's 268 response AND gates, and the fifth pops the
   queue. A bank computes ``P_rsp_valid`` on the assumption that its flags of
   the two cycles before are granted, so a refused response is flagged again
   three cycles after its refused flag.

   Each copy is its own ``always_ff`` block with a ``keep`` attribute, since
   synthesis would otherwise merge the five into one flop. With one register,
   the path through its fanout to the 268 gates and out to the pins took
   286 ps in the routed partition (bank-10).

   Each port's response bus is one OR of ten sources: the eight banks, the
   home agent's fence completions and the port's error register in XQ. Every
   source drives the bus from its own registers through an AND with its own
   registered grant. The two partitions of a column are merged first, then
   the two columns of each half, in ``spm_rsp_merge`` modules that synthesis
   keeps along the spine (see *Spine tracks*). The centre level is inside XR,
   whose register takes (west | east) | (fence completion | error) directly,
   with no source multiplexer. A bank's 256 data bits therefore pass three
   OR2 levels on their way to XR's register (column, half and centre), and
   the twelve op, tag and status bits one more OR with the fence and error
   terms, since those two sources carry no data. The centre level sits in XR
   rather than in a kept module, so that synthesis sizes it for the load of
   XR's three buffer slots. It puts a ``BUFx2`` behind the centre OR of each
   data bit, 512 for the two ports (at synthesis, revision 1).

   The two top sources follow the bank's timing exactly. A grant decided in
   cycle ``c`` is in XR's grant register in cycle ``c+1``. The fence
   completion and the error response each have a response register and a
   clock gate of their own, whose enable is that source's bit of the grant
   register, so the register takes the head of the port's fence queue (or
   XQ's error register) at edge ``c+2``. The fence leaves its queue, and XQ's
   error register is free to take the next error, at that same edge. In cycle
   ``c+2`` the response register is ANDed with the source's grant registered
   a second time, and XR's buffer takes it at ``c+3``, as it takes a bank
   response granted in cycle ``c``. A source's valid is still high in cycle
   ``c+1``, so XR does not grant a fence completion or an error in the cycle
   after it granted the same source.

   XR has two grants in flight per port: the one registered this cycle and
   the one whose response is on the bus. Its output buffer holds three
   responses, and it grants only while the buffer has room for every grant in
   flight, so the stream keeps one response per cycle and nothing is lost when
   the port stalls.

   XR grants by round robin over its ten sources, in the order bank 0 to
   bank 7, fence completion, error register. It keeps three pointers, one for
   each phase of a three-cycle rotation, and in each cycle with room it
   grants the first flagging source after that phase's pointer, wrapping
   round. The pointer moves to the granted source and is used again three
   cycles later. In a cycle without room or flags it comes round unchanged.

   A refused bank flags again exactly three cycles later, so a waiting
   response always returns in the same phase, and only grants made in that
   phase move its pointer. Each refusal moves the pointer strictly closer to
   the waiting source, and there are nine others, so a source is granted at
   its tenth flag with room at the latest: within 27 cycles of its first flag
   when the port does not stall, and 3 cycles more for each step of its phase
   without room. The fence completion and the error register flag in every
   cycle until granted and get the same bound. With one shared pointer, the
   grants of the two cycles between a bank's returns could bring the pointer
   back to where the bank lost again: a stand-alone simulation of XR with the
   bank response queues, not one of the project's tests, starved bank 0 for
   879 cycles while the local port read banks 1, 2 and 3 in turn. With the
   phase pointers the same run granted it after one refusal, and random runs
   reached the bound of 9 refusals exactly.

Ready at the local port
   ``local_req_ready`` comes from a register. It is low while LI holds a
   request that XQ cannot take, while the core is in reset, and until the
   shadow reload after any core or AHB reset is done. After a core reset the
   reload cannot end before the edge at which the partitions leave reset, so
   the first request is taken no earlier than their first edge out of reset
   (see *Resets*). XQ cannot take a request in these cases:

   - The request is for a bank and XQ has no credit for that bank.
   - XQ holds a fence that the home agent has not taken, because the port
     already has four fences outstanding.
   - XQ holds an error that XR has not granted yet.

   XQ's error register is the only storage for errors, so an error waits
   there for its grant, and the port stops behind it. A fence stays in the
   home agent's queue until XR has granted its completion, not only until it
   completes. While a port does not take its responses, its errors and fence
   completions therefore stop the port, as its bank responses do through the
   credits, and none is lost. The remote port stops reading the receive FIFO
   for the same reasons.

Bank
----

Each bank contains two input queues, the arbiter, the SA register, the WCB,
the write-back and read-modify-write (RMW) control, the ECC encoder and
decoder, two response queues and the epoch report. Its SRAMs are four
``fakeram_256x64`` (one 64-bit word of every line each) and one
``fakeram7_256x32`` that holds the four 8-bit check fields of every line.
The SRAMs sit behind wrappers, which come with a simulation model of their
own because the kit's model ORs a write into the old word.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every functional input of the partition lands in a register next to its pin,
with no logic between the pin and the register. The clock-gate enable of a
landing register is its own port's valid pin and the landed reset, and nothing
else. Every output leaves a register through at most one gate, which is the
AND of the response bus. ``clk``, ``test_mode``, ``scan_en`` and ``scan_in``
are exempt, because ``scan_en`` must reach every scan flop in the same shift
cycle.

- The request fields of each port land in that port's landing register (BL),
  and ``P_req_valid`` in the port's landing flag.
- ``P_rsp_ready`` lands in the five copies of the port's grant register.
- ``home_drain_valid``, ``home_drain_epoch`` and the ``home_inject_*`` inputs
  land in registers, and the bank uses only the landed values.
- ``rst_n`` lands in a register that is loaded at every edge and has no reset
  of its own. Its output is the bank's reset, which is buffered from there to
  every register that resets and to every clock-gate enable in the bank.
- Every ``home_*`` output, ``P_req_credit`` and ``P_rsp_valid`` is a register.

Two exceptions put a gate behind a pin:

- The landing flags, the landed drain valid, the landed injection registers
  and the grant copies keep a synchronous reset, which is an AND with the
  landed reset at their D pins. A request, drain or grant that the top sends
  while the bank is in reset is thus never taken after the reset ends. The
  kit's scan flop has no reset pin, so this AND is the one gate allowed
  between a pin and its landing register. The landed drain epoch and the
  request fields have no reset.
- ``P_req_valid`` also drives the enables of the landing register's clock
  gates. The landing register of about 315 bits has about 20 copies of its
  gate, one for every 16 registers, and each enable is the valid pin ORed
  with the landed reset. A gate is clocked one cell ahead of its registers, so
  the enable's setup is taken against an earlier clock. Loading the landing
  register at every edge would remove the path, but would clock 630 flops in
  every cycle of every running bank for the sake of one input.

Both paths are kept inside the input budget of *Budgets*, which leaves the
bank 370 ps from the pin to its landing register or to these gates.

Input queues and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has an input queue of ``BANK_QUEUE_DEPTH`` (4) entries: the landing
register and three stored entries. The landing register is loaded whenever
the port's valid pin is high and keeps its value otherwise, with a valid flag
beside it. The queue's head is its oldest stored entry, or the landing
register when none is stored. There is no bypass from the pins, so the
arbiter works on registered heads alone.

The stored entries form a ring. While the landing register holds a request,
the next free stored entry copies it at every edge, and the copy counts as a
move only when a new request lands behind it. A landed request that has not
been granted therefore stays the newest entry until the next request lands,
and the request pins reach nothing but the landing register and its flag.
With every stored entry in use, the free entry is the head, so the copy
happens only at the edge that pops the head. The queue has no check against
a fifth request, because XQ's four credits never allow more than four
outstanding requests for one port and bank (see *Bank queue depth*).

In each cycle the arbiter grants at most one head into SA. It alternates
between the ports when both heads can go, and that choice is the free order of
the interface. A head is held back in these cases:

- Its port's response queue has no room for it and for every response of
  that port already in SA, RD or BO.
- It is a write whose line is under write-back (compared with the lines of
  every write-back in flight).
- It is a write that matches no entry outside write-back, and no WCB entry
  would be free after the write in SA has taken one. The arbiter uses the
  compare with the entries here and not the one with the write in SA, so a
  write to the line that the write in SA is about to allocate waits for a
  free entry as a miss does.
- It is a write to the line of the next write-back to start, that
  write-back can enter the operation register at the next edge (no merged
  read-modify-write waits for the register and a start is allowed), and
  either its start patience is used up or the bank holds reads in that
  cycle. With reads held, the waiting access goes at that edge and the start
  enters the register at the same edge, so a write to its line granted in the same
  cycle would put the start off through the start compare.
- It is a read, and the bank holds reads for a write-back (see *SRAM
  priority*).
- It is a read, a write-back access waits in the operation register, and the
  round robin turns to the other port, whose head is a write with response
  room (the favoured write of *SRAM priority*). The write is favoured before
  its WCB compare is known, so the read also waits when the compare then
  holds that write.

A held head stalls only its own port's queue at that bank. The arbiter
remembers which port it granted last, so while both heads can go the grants
alternate, and neither port waits more than one grant for the other.

Write-combining buffer
~~~~~~~~~~~~~~~~~~~~~~

The WCB has ``WCB_ENTRIES`` = 4 entries. The requirements allow 4 to 6 and the
plan started at 5, but the first synthesis at 5 entries gave 33,382 cells
against the estimate of 24,000 (bank-05). Four is the least allowed, and gave
30,227 cells (bank-06). Each entry holds a line index (8 bits), 256 data bits,
32 byte-valid bits and an epoch. A write that allocates the entry sets the
epoch, and a write that merges leaves the older of the two (a write of the
other port can merge with an older epoch than the entry's), so an entry is
always at least as old as every write it holds. The protocol models show a
fence completing early when an entry takes the newest epoch instead.

- In the arbiter's cycle, the lines of both heads are compared in parallel
  with every entry and with the write in SA, which merges or allocates at the
  next edge. The grant then selects one head's result, and the hit index (or
  the index that the write in SA allocates) is registered at the SA edge. The
  compare and hit select therefore finish in one cycle from the registered
  heads, as the requirements ask.
- A line has at most one entry. A write in SA that hits merges its enabled
  bytes at the RD edge. A write that misses allocates a free entry at that
  edge.
- A write with all byte enables zero is acknowledged and allocates nothing.
- A read that hits takes the entry's valid bytes over the SRAM's (forwarded at
  RD, merged at BO). Its hit select is registered at SA and the entry's bytes
  are sampled at RD, so it sees every write granted before it and none granted
  after it. An entry forwards until its SRAM write is done.

An entry's write-back starts in any of these cases:

- All 32 bytes are valid (direct write).
- At most one entry is free, and the entry is the oldest that has not
  started. This includes a full WCB. The arbiter can give the last free entry
  to a write while a start is held (by the poison backlog, or because two
  write-backs are in flight), and the oldest entry then starts as soon as the
  hold ends.
- A fence or ``FLUSH`` is outstanding, and the entry's epoch is the landed
  ``home_drain_epoch`` or older.
- The bank has had no request for ``WCB_IDLE_CYCLES`` (64) cycles. A request
  at a queue head or in SA counts, also while the arbiter holds it, so the
  idle rule never serves a bank that has a request waiting. The rules above
  do.

A write-back is never started for a line that matches the write in SA or a
write being granted into SA in that cycle. Otherwise that write could merge
into an entry whose data the write-back has already read, and be lost. From
the start of its write-back, the entry's data is frozen and the arbiter grants
no write to its line until the SRAM write is done. A write that waits there
allocates a fresh entry afterwards.

The start compare alone could put off a write-back for as long as both ports
keep writing its line, and a fence waiting on it would never complete (finding
1 of the protocol models). The bank therefore counts the consecutive cycles in
which the next write-back could start but for that compare. After
``WRITEBACK_PATIENCE`` (4) such cycles, the arbiter grants no further write to
the line until the write-back has started. Any other cycle, one in which a
prepared access keeps the operation register included, clears the count and
ends the hold. This start patience is a count of
its own, separate from the SRAM patience below.

Starts are picked a cycle ahead. At every edge the write-back control
registers the two oldest entries that a start rule wants, entries that the
drain covers first, and a start then only checks that its pick is still
open. The reasons of the first, second and fourth rules come from the WCB's
own registers (the entry's valid bytes, the count of valid entries and the
idle count), so an entry is picked at the first edge after the one that
gives it the reason. It enters the operation register at the edge after
that, unless the start is held (a busy register, two write-backs in flight,
the spacing of RMW reads, the poison backlog or the start compare). A
whole-line write that allocates at edge ``a`` thus enters the register at
``a+2``, and so does the oldest entry when the allocation at ``a`` leaves one
entry free. The second pick can start as soon as the first has, without a
new pick. A drain start takes two edges more from the home agent's drain
register, for the landing and the entry match (see *Completion bound*).

A whole-line write-back takes the entry's data when it starts. A partial one
takes it at the merge, two edges after its SRAM read. The entry is freed at the
edge of its SRAM write.

Once a bank has no request, a full entry waits at most for the write-backs
of the other three entries, of two SRAM cycles each with two in flight, and
for the poison backlog below, which can hold a start for up to 8 cycles. That
is well inside the 32 cycles after the bank's last request by which the
interface note has every full entry in the SRAM.

Write-back and read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A direct write uses one SRAM cycle, in which all four words are encoded fresh
and all five SRAMs are written. A partial entry needs the old check fields, so it
goes through the RMW path, which takes two SRAM cycles:

1. The SRAM read, at an SA edge that the write-back gets (see *SRAM
   priority*).
2. At RD and BO, the old words are decoded and corrected by the same decoder
   as reads, merged with the entry's bytes and re-encoded.
3. The SRAM write, at the next SRAM edge that the write-back gets.

At most two write-backs are in flight in a bank, and RMW reads are spaced a
cycle apart, so that a stream of RMWs uses every SRAM cycle with the writes
between the reads. Each word of the line is treated by its coverage:

.. list-table::
   :header-rows: 1

   * - Word coverage
     - Old word
     - What is written
   * - all 8 bytes valid
     - not used
     - new data, fresh check field
   * - no byte valid
     - not used
     - data SRAM not written, old check field written back unchanged
   * - some bytes valid
     - clean or single error
     - old word corrected and merged, fresh check field
   * - some bytes valid
     - double error
     - merged word, fresh check field with bits 0 and 1 inverted (poison)

A write-back counts once in ``ECC_CORRECTED`` if it corrected a single error
in a partly covered word. Untouched words are not judged.

A poisoned word decodes as a double error on every later read, until a write
covers it whole. We poison rather than fail the write because the write was
acknowledged long before its write-back found the error. The bank reports
each poisoned word with ``home_ecc_poisoned`` and ``home_poison_line``, and
the top forms the slice line as ``home_poison_line << 3 | bank``. When several
banks report in one cycle, the lowest bank's line is kept.

A write-back can poison up to four words, and the bank reports one word per
cycle, so the events wait in a 5-bit backlog. No write-back starts while that
backlog holds more than 23 events, which leaves room for two more write-backs
of four poisoned words each. Without this hold the backlog saturated and
``ECC_POISONED`` lost words when a stream of write-backs each poisoned four
(``+test=ecc``).

SRAM priority
~~~~~~~~~~~~~

Requests take the SRAM ahead of write-backs. The write-back control prepares
its next SRAM access in an operation register a cycle ahead, and a
write-back starts at the edge at which its first access enters that
register, which it may do while a read has the SRAM. The access waits in the
register at every edge for which a read head is eligible, and goes at the
first edge with none. A read head is eligible when it is valid, its port's
response queue has room, reads are not held and no write is favoured.

A write is favoured when an access waits in the operation register and the
round robin turns to the other port (the port that was not granted last),
and that port's head is a write whose response queue has room. No read is
then eligible, and the access takes the SRAM. The favoured write is granted
if the WCB compare allows it. If the compare holds it, the read of the other
port is not granted either, so the cycle has a grant only when the other
port's head is a write that can go, and the access still goes.

Neither rule needs a WCB compare, so the SRAM address and write enable are
formed from the registered heads, the round-robin pointer and the operation
register alone, and do not wait for the grant. The SRAM address is the line
of the eligible read head that the round robin would pick, and otherwise the
operation's line. While an access waits, an eligible read is therefore
always the head that the arbiter grants, and no SRAM edge is left unused. A
read can still lose to a write when no access waits, and the SRAM is then
read for nothing, which costs no write-back an edge.

Without the favoured write, a read that lost to a write of the other port
left the SRAM edge unused while an access waited. With local reads of one
bank in every cycle and remote whole-line writes to it at the link's 0.4 per
cycle, the bank settled into three cycles of one read, one write and one
unused edge. We measured the rate in a stand-alone throughput run of the
partition at revision 1, which is not one of the project's tests:

.. list-table::
   :header-rows: 1

   * - Remote writes at 0.4 per cycle
     - Eligible read alone
     - With the favoured write
   * - whole line
     - 0.666 requests per cycle
     - 1.000 (0.600 reads, 0.400 writes), no unused edge
   * - two words (partial)
     - 0.500
     - 0.666

The partial case stays below one request per cycle for the reason given at
the end of this section.

We claim the SRAM from eligibility rather than from the grant for timing.
With the grant driving the SRAM, the synthesized partition missed at SS by
138.1 ps from the grant to the release of a WCB entry, by 48.7 ps at the
SRAMs' write enable and by 28.7 ps at their address. With eligibility, the
worst synthesized path of the cycle into SA has +102.6 ps of slack with an
ideal clock and no wires (at synthesis, revision 1). That figure was taken
before the favoured write, which adds the round-robin pointer and the heads'
operation and response room to the claim. With it the partition comes to
31,544 cells at synthesis.

Every access in the operation register counts the edges that it loses, one
for each edge that a granted read takes. The arbiter holds reads, so that
the access takes the next edge, in two cases:

- The WCB is full and an access is in the register. Full means that all four
  entries are valid. A write in SA, which allocates at the next edge, does
  not count here, although it does count for the free entry that a write
  needs (see *Input queues and arbiter*).
- The access has lost ``WRITEBACK_PATIENCE`` (4) edges. Every access in the
  register belongs to a write-back that has started, so this applies to
  every write-back, to its read and again to its write, since the count
  restarts with each access. An access therefore goes within 5 edges of
  entering the register.

When a read takes longer than 8 cycles is given as one rule in the Ceiba-SPM
interface note (section *Local port*). The holds of the arbiter above and
under *Input queues and arbiter*, the grants of the other port and the
refusals of XR (see *Responses two cycles ahead*) are its terms. A read
stream of one port to one bank directly behind a write meets the patience
hold. For example, a full-line write to bank 0 at edge 0 and reads of bank 0
at edges 1 to 8: the write allocates at edge 4, its write-back is prepared
at edge 6 and loses edges 7 to 10 to the reads of edges 4 to 7, and the read
of edge 8 is held for a cycle and answered in 9 cycles. We accept this,
because without the patience such a stream would keep the write's line
locked, and writes to it waiting, for as long as it lasts.

A read with no other request of either port at its bank meets a hold only
when the bank's WCB is full and a write-back access is waiting. Four partial writes to
distinct lines of bank 0 at edges 0 to 3 and a read of bank 0 at edge 6 are
such a case: the oldest entry's read-modify-write enters the register at
edge 8, the read is held in cycle 8 and is answered in at least 9 cycles.

The requirements ask for 8 cycles without contention.
``FIGURE read_latency_cycles`` is the latency of what the testbench calls an
isolated read: one local read of bank 0, to a line already in the SRAM, sent
after every earlier request of the run has been answered and a further 150
cycles have passed. Every WCB is then empty, since an idle slice writes its
entries back within 100 cycles, no write-back is in flight, nothing else is
on either port, and ``local_rsp_ready`` is held at 1. The same run checks 8
cycles for reads beside a write-back in progress, behind a fence's drain and
around an idle write-back, but does not report them as the figure.

The operation register holds one access at a time, and a prepared access
keeps its place until it goes, so one write-back never overtakes another's
prepared access. When the register is free it is loaded in this order:

1. The write of a read-modify-write whose read data has been merged (at most
   two write-backs are in flight, so at most two such writes can wait, and
   the lower entry goes first).
2. The start of an entry that the landed drain epoch covers, oldest first.
3. The start of any other entry that a start rule wants, oldest first.

A write-back that a fence or ``FLUSH`` needs can therefore still wait behind
accesses of write-backs that it does not need, which were prepared or in
flight before it could start. The completion bound under *Home agent*
counts them.

A stream of partial writes to distinct lines of one bank from one port
drains at one write per two cycles, because each needs an SRAM read and an
SRAM write on the bank's one SRAM port. Once its WCB is full the bank takes
such a stream at half rate, and the port's credits then hold its local
requests to 50% of cycles. This falls short of the requirements, which have
requests to one bank served one per cycle and the slice accept one local
request per cycle without bank conflicts. It is a known limitation of the
design. A larger WCB would only absorb a longer burst, and the rate itself
would need a second SRAM port. The workload's conflict-free window does not
contain such a stream. The bench's ``partial_stream`` case measures it at
0.500 writes per cycle in banks 0 and 5, and the stand-alone run above shows
the same limit with reads beside the writes.

A stream of whole-line writes to one bank from one port is also taken below
one per cycle. Each write holds its WCB entry for three cycles after SA, so
at most four such writes fit in five cycles. The bench's ``line_write_stream``
case takes the rate over 144 steady intervals in banks 0 and 5, measures
0.800 writes per cycle (144 in 180 cycles) and fails below four in five.
This is a second known limitation against the same requirement.

ECC
~~~

Each 64-bit word has 8 check bits, a (72,64) Hsiao SEC-DED code. The H
matrix is built as follows, and the RTL encoder and the reference model use
the same column order:

- Data bit ``i`` (0 to 55) gets the ``i``-th 3-of-8 row set in lexicographic
  order of ``(a, b, c)`` with ``a < b < c``: column 0 is rows {0,1,2}
  (``0x07``), column 1 is rows {0,1,3} (``0x0B``), and column 55 is rows
  {5,6,7} (``0xE0``).
- Data bit ``56 + j`` (j = 0 to 7) gets the rows ``{j, ..., j+4 mod 8}``:
  column 56 is ``0x1F`` and column 63 is ``0x8F``.
- Check bit ``r`` is the XOR of the data bits whose column has bit ``r`` set.
  Every row has exactly 26 ones.

Written as one 64-bit mask per check bit, with check bit ``r`` the XOR
reduction of the data AND its mask, the matrix is:

=========  ==========================
Check bit  Data mask
=========  ==========================
0          ``64'hF100_0000_001F_FFFF``
1          ``64'hE300_000F_FFE0_003F``
2          ``64'hC700_3FF0_03E0_07C1``
3          ``64'h8F0F_C0F0_3C20_7842``
4          ``64'h1F71_C711_C443_8884``
5          ``64'h3EB6_5926_488C_9108``
6          ``64'h7CDA_AA4A_9115_2210``
7          ``64'hF8ED_348D_221A_4420``
=========  ==========================

As reference values, data ``0x1`` gives check ``0x07``, data ``1 << 63`` gives
``0x8F``, and data ``0x0123_4567_89AB_CDEF`` gives ``0x24``. All-zero and
all-one data both give ``0x00``.

The decoder forms the syndrome, the stored check field XOR the recomputed one.

=======================  ===========================  =================
Syndrome                 Action                       Read status
=======================  ===========================  =================
zero                     none                         ``OKAY``
equal to a data column   flip that data bit           ``CORRECTED``
one bit set              check bit error, data kept   ``CORRECTED``
any other value          data passed uncorrected      ``UNCORRECTABLE``
=======================  ===========================  =================

A read's status is the worst over the words of which at least one byte came
from the SRAM. Reads do not write corrected data back. ``ECC_CORRECTED``
counts reads and write-backs that corrected a single error, and
``ECC_UNCORRECTABLE`` counts reads that returned ``UNCORRECTABLE``.

Error injection
~~~~~~~~~~~~~~~

``ECC_INJECT`` reaches the bank it names as ``home_inject_valid`` with the
word and the mask. The bank XORs the mask into that word's check field at its
next SRAM write, of either kind, and pulses ``home_inject_done``, which clears
the register's armed bit. The check SRAM is written in every write-back, so
the chosen word need not be covered by the entry. One mask bit gives a
``CORRECTED`` read, two give ``UNCORRECTABLE``.

Each arming is applied to exactly one SRAM write. The bank sees the valid only
through its landing register, and the top clears it one edge after the done
pulse, so the landed valid stays high for two SRAM edges after the write that
took the mask. The bank therefore sets an applied flag at that write, applies
no mask while the flag is set, and clears the flag only when the landed valid
is low. The home agent drops ``home_inject_valid`` for at least one cycle after
every done pulse, also when software arms the register again at once, so that
the bank sees every new arming as a new rise.

Response queues
~~~~~~~~~~~~~~~

Each port has a response queue of 3 entries, as many as the loop needs (see
*Response queue depth*). A response holds op, tag, status and 256 data bits
(zero for a write acknowledge).

Epoch report
~~~~~~~~~~~~

The bank registers ``home_epoch`` and ``home_epoch_valid``: the oldest epoch
of the writes in its landing registers, stored entries and SA, and of its WCB
entries, which stay until their SRAM write is done. The top registers the
report again, so the home agent sees the bank's contents two edges late.

The bank orders epochs as serial numbers: epoch ``a`` is older than or equal
to ``b`` when ``(b - a) mod 256`` is below 128. The report and the drain compare
both use this order, so a bank that holds epochs 255 and 0 reports 255. It is
exact while the live epochs span less than 128 values, which the home agent
keeps (see *Home agent*).

``home_busy`` is a register, and never comes from the pins. It is set from:

- the landing registers' valid flags, the stored entries, SA, RD and BO;
- the response queues;
- the write-back control (the operation register and every started entry),
  the poison backlog and the injection's applied flag;
- the credit registers and every one-cycle event register
  (``home_ecc_corrected``, ``home_ecc_uncorrectable``, ``home_ecc_poisoned``
  and ``home_inject_done``).

It stays high until the report, the credit and the event pulses of the bank's
last event have been registered and have fallen again, because the root gate
closes on it. A poison backlog that outlives the WCB's last entry would
otherwise stop with the clock, and ``home_ecc_poisoned`` would stay high and be
counted in every cycle.

Home agent
----------

The home agent holds ``E`` (8 bits, reset 0), a fence queue of
``FENCES_PER_PORT`` (4) entries for each port, and the ``FLUSH`` state.

Fences
   A fence takes ``e = E`` at XQ and ``E`` advances by one. Fences of both
   ports in one cycle share one ``e``, and a write that passes XQ in that
   cycle carries ``e`` too, so the fence covers it. A fifth fence on a port
   waits at LI or at the remote port. Fence completions go to XR with status
   ``OKAY``, in order per port. No fence is taken while the epoch span is at
   its limit (see *Epoch span*).

``FLUSH``
   A write of 1 to ``FLUSH[0]`` reaches the core by handshake, takes
   ``e = E``, advances ``E`` and sets the status bit, with ``e`` in
   ``FLUSH[15:8]``. While the epoch span is at its limit (see *Epoch span*)
   the write sets the bit at once and takes its epoch later. A ``FLUSH`` started while one is outstanding takes the new
   epoch, so that the bit also covers the writes between the two. Fences of
   both ports and a ``FLUSH`` in one cycle share one epoch. The bit clears
   under the same rule as a fence.

Epoch span
   Every comparison of epochs, in the home agent and in the banks, is by
   serial-number distance, and is exact only while every live epoch (held by
   a write in the slice, by a queued fence or by an outstanding ``FLUSH``)
   lies less than 128 behind ``E``. Neither the number of fences nor the
   completion bound limits this, because a port may hold its responses for as
   long as it likes while ``FLUSH`` is written again and again. The home agent
   therefore bounds the span itself. Each cycle it registers a flag that is
   set when any of these terms is ``SPAN_LIMIT`` (64) or more behind ``E``:

   - each bank's distance from *Bank epoch*, which covers the valid reports
     and the six bus epochs, two cycles late;
   - the head of each busy fence queue, which is the queue's oldest entry,
     done or not;
   - the ``FLUSH`` epoch while ``FLUSH`` is outstanding.

   While the flag is set ``E`` does not advance. Both ports' fence ready
   signals are low, so a fence waits at LI or at the remote port, and a
   ``FLUSH`` write is kept as a request that takes its epoch once the flag
   clears. ``FLUSH[0]`` reads 1 from the write on. The bank distances are
   three cycles old when the flag acts, and ``E`` advances at most once per
   cycle, so ``E`` is never more than 67 ahead of a live epoch. A port that
   holds its responses or its fence completions can thus hold back the other
   port's fences and every ``FLUSH`` start, as it can already hold back a
   write that they wait for.

Bus epochs
   XQ drives each port's ``P_req_epoch`` every cycle, with the write's epoch
   when it holds a write and with ``E`` otherwise. The home agent keeps both
   buses' epochs for the current cycle and the two before
   (``BUS_HISTORY`` = 3), for the reason given under *Fence rule*.

Bank epoch
   For each bank, the home agent takes the oldest of the registered report
   (when valid) and the six bus epochs, all of one cycle, in ungated logic at
   the top. Each term is turned into its distance back from ``E`` of that
   cycle, ``(E - x) mod 256``, and the largest distance is found in two
   register stages: the largest of each port's three bus epochs and the
   distance of each report, then the largest of the three for each bank.
   ``BANK_EPOCH_LO`` and ``BANK_EPOCH_HI`` therefore show the bank epochs of
   two cycles before the read. A bank epoch never moves back, because every
   new write carries ``E``, so the value read is never later than the current
   one. The distances stay below the epoch span (see *Epoch span*).

Completion
   A fence or ``FLUSH`` with epoch ``e`` completes when every bank's epoch is
   later than ``e``. No minimum is needed on that path, since it is enough
   that every valid report and every bus epoch in the history is later than
   ``e``. A snapshot taken a cycle or two earlier would also be safe, as
   long as all its terms come from one cycle at or after the one in which the
   fence took ``e``, since every write stamped after that carries a later
   epoch. Completion uses such a snapshot, one cycle old: the head's result
   is registered, and the completion flag is set in the next cycle, so that
   the fourteen epoch compares and the completion flag do not share a cycle.
   A result is dropped when its fence leaves the queue in the same cycle.
   Completion is not held back by the readback stages.

Drain
   While any fence or ``FLUSH`` is outstanding, ``home_drain_valid`` is high
   and ``home_drain_epoch`` is the oldest outstanding epoch, both from
   registers. They land in registers in the bank, which writes back its
   entries of that epoch or older. The drain epoch moves on as fences
   complete. A bank sees each change one edge after the home agent makes it,
   so the older epoch or the valid bit can stay in force there for one cycle
   after its fence completed. That starts no write-back, because the
   completion already showed no entry of that epoch or older in any bank.

Fence rule
~~~~~~~~~~

A write that XQ puts on a bank's bus in cycle ``t`` lands at edge ``t+1`` in
the landing register, which is part of the epoch report. From there it moves
to a stored entry or SA, and from SA into a WCB entry at the RD edge, and
every one of those places is in the report too, until its SRAM write is done.
The bank's report register holds it from ``t+2`` and the top's copy from
``t+3``. In cycles ``t`` to ``t+2`` the home agent sees the write only as a bus
epoch, so it keeps three cycles of each bus. Note that the landing register
does not lengthen this path, since the bank holds a request in a register from
``t+1`` whatever stage follows.

A fence takes ``e`` in cycle ``c``. XQ registers the bus epoch from ``E`` at
every edge, so the buses carry ``e`` or older in cycle ``c`` and ``e`` in cycle
``c+1``, and a later epoch from ``c+2`` on. A write of epoch ``e`` or older
was therefore on a bus in some cycle ``t <= c+1``, and from then on it is in
the bus history or in a valid report in every cycle until it is in the SRAM.
The earliest snapshot that can pass is that of cycle ``c+4``, the first whose
three bus cycles all lie after ``c+1``, two cycles before the completion flag
can be set.

The rule thus stays as it is: a write that passes XQ in the cycle of a fence
takes the fence's epoch, and the history covers the cycles until the report
shows it. ``BUS_HISTORY`` is 3, one cycle for the bus and one for each of the
two report registers. The pipeline model agrees: with a history of two
cycles, its broken variant 9 completes a fence while a write of its epoch is
in SA (see the Protocol models note). If the report or the landing of a
request ever takes another register, the history must grow by the same
number of cycles.

Completion bound
~~~~~~~~~~~~~~~~

A fence or ``FLUSH`` completes within 410 core cycles of the cycle ``s`` in
which it takes its epoch ``e``, under any traffic in which both ports keep
taking their responses, outside the cases listed after the count. 410 is the
bound that the count below gives, rounded up. The bench uses 410 cycles as
the bound for a fence and for a ``FLUSH`` under the workload and under mixed
reads and writes. A bench that polls the ``FLUSH``
bit over AHB adds its own read handshake to that.

We count the worst case in one bank. Writes of epoch ``e`` or older are on a
bus by cycle ``s+1`` (see *Fence rule*). From then on they are in the bank's
four WCB entries or, for each port, on XQ's bus, in the landing register, in
the stored entries or in SA. A port has at most four requests in that last
group, because a credit reaches XQ two edges after its request entered SA,
when the request has already merged or allocated. At most 12 write-backs are
therefore needed, one for each entry and for each such write.

The drain reaches the write-back control in registers: the home agent's
drain register at ``s+2``, the bank's landed copy at ``s+3``, the entry match
at ``s+4`` and the pick of the next entry to start at ``s+5``. The first
needed write-back can enter the operation register at ``s+6``. From there,
every access goes within 5 edges of entering the register (see *SRAM
priority*), and accesses of write-backs that the drain does not need can go
ahead of a needed one. Before its start there can be three of them (the two
write-backs that can be in flight, with a read and a write left between
them), and before its write one more (the other in-flight write-back's write,
or a start that took the register while its read data was merged).

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
   * - drain register, landing, match and pick, to the first start
     - 6
   * - start patience, once
     - 4
   * - poison backlog holding one start
     - 8
   * - 12 needed write-backs of 2 accesses and up to 4 other accesses each,
       every access within 5 edges: 12 x 6 x 5
     - 360
   * - register idle while an RMW's read data is merged, or for the spacing
       of RMW reads: 12 x 2
     - 24
   * - after the last SRAM write: bank report, top copy, registered result
       and completion flag
     - 4
   * - total to a fence's completion flag (the ``FLUSH`` bit clears a cycle
       earlier)
     - 406

We state 410. The count is loose, because the newer writes that cause the
other accesses take grants that reads would otherwise take. It leaves out
these cases:

- A port that stops taking responses. It stops its own bank requests once its
  response queues are full, and a write of the fence's epoch held behind them
  cannot reach the WCB until the port takes responses again.
- A start held by the start compare more than once. That needs both ports to
  write the line of each needed entry in turn, and we take that wait to
  overlap the accesses counted for the write-backs ahead of it.
- A core reset, which loses the fence.
- XR's wait for a bank at which all three response slots of a port are
  taken, so that a write of the fence's epoch waits at that bank. XR grants
  each of its responses within 27 cycles when the port does not stall (see
  *Responses two cycles ahead*), and the count does not include that wait.

From its completion flag, a fence's response waits for its XR grant and
then passes to the port. With ``local_rsp_ready`` held at 1, LO takes a
response in every cycle, so XR has room in every cycle and grants the
completion within 27 cycles of its flag (see *Responses two cycles ahead*).
The response is in XR's buffer 3 cycles after the grant is decided, at
``local_rsp_valid`` one cycle later, and handshaken at the next edge, 5 in all.

The remote port takes a read response from XR in two cycles, header flit and
data flit, so XR can lack room there. The completion flags in every cycle
until it is granted, so every cycle with room grants some source, and each
of the three phase pointers grants at most 9 other sources first, 27 in all.
A cycle without room has a response at the head of XR's buffer, which leaves
in that cycle or, in the first cycle of a read, in the next, and that next
cycle has room. Each cycle without room therefore has its own departure, and
at most 31 responses leave before the grant (up to four in XR when the flag
rises and up to 27 granted since). The grant thus comes within 27 + 31 = 58
cycles of the flag. The response reaches the head of XR's buffer within 5
more cycles, behind at most two read responses, and is written into the
transmit FIFO at the next edge, 6 in all, into space that its admission
reserved. The link side sees the write through the
pointer synchronizer and sends the flit at the third or fourth rising edge of
``clk_link`` after it, behind at most 15 flits reserved ahead of it, one per
link cycle while it holds a transmit credit. The figures at the ports are
given in the interface note (section *Fences and FLUSH*).

Link unit and remote port
-------------------------

The link unit spans ``clk_link`` and ``clk_core``. Its link side registers
``link_rx_flit`` at the west edge, writes the receive FIFO, reads the
transmit FIFO and counts transmit credits. Its core side reads the receive
FIFO, decodes flits, encodes responses and writes the transmit FIFO. The
remote port in the core domain checks ``BASE``, the operation and the windows,
reserves transmit space and hands the request to XQ.

Like LI, the remote port hands requests to XQ through a buffer of two
entries, and admits a request only while the buffer will hold fewer than two
after the edge, which a register tells it. An entry's clock gates take only
the admission and the write pointer, and its write data loads only for a
write. XQ's ready reaches only the count, the read pointer and the registered
valid and not-full flags, and not the admission, the receive FIFO's read
pointer, the reservation count or any gate. The buffer adds no cycle, because
an admitted request is at XQ's input from the next edge.

FIFOs
   Both FIFOs have ``LINK_FIFO_DEPTH`` (16) entries of 256 bits. Pointers
   cross as Gray codes through ``spm_sync``. The storage is read by the other
   domain only after the synchronized pointer shows the entry written. The
   read mux is an AND-OR steered by a registered one-hot copy of the read
   index, kept four times, one for each quarter of the data, so that no
   pointer bit drives all 256 bits of the mux.

Receive credits
   The link side returns one credit on ``link_rx_credit`` per free entry that
   the adapter does not yet hold a credit for, at most one per cycle. After
   ``link_up`` rises that is 16 credits in 16 cycles, and then one for each
   entry that the core side has read.

Transmit credits and reservation
   The link side sends a flit only while it holds a transmit credit. The
   count starts at zero while ``link_up`` is low and grows by one for each
   ``link_tx_credit`` pulse. The remote port admits a request only once it has
   reserved transmit space for the whole response: two flits for a read, one
   for anything else. An error on a read still answers with two flits, and
   its data flit is zero. The
   reservation is released when the link side has read those entries, so the
   response path never backs up into the banks. A remote read stream is
   therefore limited by the transmit link to one read per two link cycles.

Remote requests in flight
   The core side counts remote requests admitted and not yet answered, fences
   included. This counter lies outside the link unit's reset.

``link_up``
   ``link_up`` comes from a register in the link domain. It falls when either
   side of the link unit enters reset. It rises again once both sides are out
   of reset, the partitions have left reset, the shadow reload is done and
   the in-flight counter has reached zero, and at the earliest 32 ``clk_link`` cycles after it fell. That
   low time is twice the adapter's 16-cycle limit for delivering what it sent
   before it saw the fall, so no old flit or credit reaches the next session.
   The adapter stops sending and restarts both credit counts whenever it
   falls.

Resets as a unit
   The link unit, with both FIFOs, both credit counters, the reservation
   counter and the flit decoder and encoder, is reset as one unit. Each
   domain's reset reaches the other through ``spm_sync``, and each side stays
   in reset until both have left it. After a link reset alone, remote requests
   already past the remote port finish in the core and their responses are
   discarded at the encoder. After a core reset the core side of everything is
   cleared, so nothing is left to finish. The link side learns of a core
   reset only through the synchronizer, so response flits already in the
   transmit FIFO can still leave for a few link cycles after ``rst_core_n``
   falls. The writes that they acknowledge may be lost with the WCB.

Registers and shadows
---------------------

The AHB-Lite slave runs on ``clk_ahb`` and holds the master copy of every
setting. The register map is in the Ceiba-SPM interface note.

Shadows
   ``BASE`` and the twelve window registers (120 bits) have shadows in the
   core domain. The AHB side holds the whole set on a shadow bus and toggles a
   request, the core loads every shadow when the synchronized toggle changes,
   and toggles back an acknowledge. A write to a shadowed register holds
   ``hreadyout`` low until that acknowledge, or completes at once while the
   core is in reset. Checks use the shadows only at LI and at the remote port,
   so requests admitted before a change are served under the old setting.

Reload
   The shadows are reloaded by the same transfer whenever the core or the AHB
   domain leaves reset. From the arrival of either reset in the core, no new
   local or remote request is admitted until the reload is done, and after a
   core reset also until the partitions have left reset (see *Resets*).
   ``local_req_ready`` is low, and the remote port stops reading the receive
   FIFO, so no receive credit is returned. An AHB reset alone leaves
   ``link_up`` high. ``STATUS[2]`` is high while a reload is outstanding.

Core-owned registers
   ``EPOCH``, ``FLUSH``, ``BANK_EPOCH_*``, the ECC counters and
   ``ECC_INJECT`` are held in the core. An AHB access to them is a request and
   acknowledge handshake with the value carried on a held bus, taking several
   ``clk_ahb`` cycles. While the core is in reset it ends with ``ERROR``, for
   reads and for writes of every core register. A write to a read-only core
   register (``EPOCH``, ``BANK_EPOCH_*``, the ECC counters) never reaches the
   core. The AHB side answers it with ``OKAY``, or with ``ERROR`` while the core
   is in reset. Writes to the other read-only registers are ignored with
   ``OKAY``.

AHB reset
   The slave resets synchronously, so it cannot act before the first edge of
   ``clk_ahb``. ``ahb_hreadyout`` is therefore held low while the synchronized
   reset is low, and rises at the third rising edge of ``clk_ahb`` after
   ``rst_ahb_n`` rises. The slave takes no address phase before that edge,
   and a transfer that waits on its low ``ahb_hreadyout`` is done after it.

Clocks, resets and modes
------------------------

==============================  ==========  ===========================  ==========================
Clock port                      SDC name    Period                       Domain
==============================  ==========  ===========================  ==========================
``clk_core``                    clk_core    1.0 ns                       core, all banks
``clk_link``                    clk_link    1.25 ns                      flit receive and transmit
``clk_ahb``                     clk_ahb     4.0 ns                       AHB-Lite
``scan_clk0`` to ``scan_clk3``  same        10 ns, rising edges at 0,    shift and capture
                                            2.5, 5.0 and 7.5 ns
``clk`` (partition)             clk         1.0 ns in func, 10 ns in     one bank
                                            shift and capture
==============================  ==========  ===========================  ==========================

The three functional clocks are asynchronous to each other. Every crossing
is a two-flop ``spm_sync`` on a Gray pointer, a toggle or a level, with any
data held stable while its control crosses. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of the faster clock's period, with
``set_false_path -hold``, and no clock groups are declared.

Resets
   ``rst_core_n``, ``rst_link_n`` and ``rst_ahb_n`` are asynchronous at the
   pins and synchronized in their own domains by ``spm_reset_sync``, two
   flops that the reset enters and leaves alike. Every flop resets
   synchronously, since the kit's scan flop has no reset pin. The top's
   synchronized core reset feeds one register per partition
   (``bank_reset_q[b]``), placed beside that partition, which drives the
   partition's ``rst_n``. The partition
   lands ``rst_n`` in a register at its pin and buffers its own reset tree
   from that register. A bank's reset therefore follows the top's
   synchronized core reset by two edges, on entry and on exit. Every clock
   gate enable includes its own level's reset (the landed one in a bank), so
   that a synchronous reset reaches every flop behind a gate.

   Each of the eight registers is kept apart in synthesis, which would
   otherwise merge them into one register driving all eight partitions.

   Every rule that counts cycles from a core reset counts from the latest
   partition's reset: the root gates' reset tail, ``local_req_ready`` and the
   link credits (through ``link_up``). The counts from the pin are:

   ==================================================  ==================  ==============
   Core reset event                                    Top's core logic    Each partition
   ==================================================  ==================  ==============
   first register edge in reset, after the pin falls   3rd edge            5th edge
   first edge out of reset, after the pin rises        3rd edge            5th edge
   register edges in reset, pin low for ``n`` cycles   ``n``               ``n``
   ==================================================  ==================  ==============

   In edges of the top's synchronized core reset, which falls at edge ``F0``
   and rises at edge ``R`` (the top's last reset edge), a core reset runs as
   follows:

   ========  ===============================================  ===============================================
   Edge      Top                                              Partition
   ========  ===============================================  ===============================================
   ``F0+1``  first edge in reset, ``bank_reset_q`` takes 0,
             root gate enables forced on
   ``F0+2``                                                   landed reset takes 0 (root gate passes edges)
   ``F0+3``                                                   first edge in reset
   ``R``     last edge in reset
   ``R+1``   first edge out of reset, ``bank_reset_q`` takes
             1, reset tail starts
   ``R+2``   earliest edge at which the shadow reload ends,    landed reset takes 1, last edge in reset
             so ``local_req_ready`` is low through cycle
             ``R+1``
   ``R+3``   earliest local request handshake                 first edge out of reset
   ``R+5``   last edge the root gate is forced to pass        that request lands in BL at the earliest
   ========  ===============================================  ===============================================

   The partition is thus in reset from ``F0+3`` to ``R+2``, as many edges as
   the top, and gets three clocked edges after its reset (``R+3`` to ``R+5``)
   before its own terms govern its root gate. A core reset must last 4 cycles,
   so every bank sees at least four clocked edges in reset.

   ``local_req_ready`` is a register masked by the synchronized reset and by
   the reload hold. The hold is set in reset and cleared only by a capture of
   the shadow reload, whose request is set at ``R+1`` at the earliest, so the
   hold cannot clear before ``R+2`` and the first request is taken at ``R+3``
   or later, in the partitions' first cycle out of reset. The remote port
   stops reading the receive FIFO under the same hold, and the link credits
   wait for ``link_up``, which rises only after the reload.

Clock root
   Each partition's clock passes a test mux (``spm_clock_mux``) at the
   centre of the top, then its trunk, and then its root gate
   (``spm_clock_gate`` with its test enable on ``test_mode``), so that all
   eight trunks carry the same cells. The root gate is placed beside the
   partition's clock pin, at the end of the trunk. At the centre it was
   clocked about 600 ps ahead of the registers that form its enable (the
   trunk and the partition's own insertion), and the enables missed by 583 ps
   after the top's first clock tree (top-07). The trunks are balanced by wire
   length, and XQ and XR are clocked to match the partitions' insertion delay,
   which keeps hold repair on about 1,260 bank inputs small. The partitions'
   registers must not be clocked later than the top's. In flat timing of the
   routed top they were 88 to 167 ps late, two thirds of it because the
   partition's view then carried no wires (top-14). Note that synthesis
   merges the test muxes of the two partitions on one phase (top-01), so the
   clock tree adds buffers ahead of the gates to balance the trunks.

Root gate enables
   The clock root forms each bank's root-gate enable in a register from the
   terms of the cycle before, so a term present in cycle ``c`` lets the gate
   pass the edge that ends cycle ``c+1``. The gate closes one cycle after its
   last term. The terms are:

   - the top's synchronized core reset, and a reset tail of four cycles
     after it;
   - a read or write decoded for the bank at LI or at the remote port;
   - XQ's bus valid for the bank, from either port, and its registered copy
     ``bus_seen[b]``, the OR of both ports' bus valids one cycle later;
   - ``home_busy`` or ``~home_wcb_empty`` from the bank;
   - any outstanding fence or ``FLUSH``.

   The reset term forces every enable on from ``F0+1``, so the gate passes
   every edge from ``F0+2`` to ``R+5`` (see *Resets*). The tail is 4, two
   edges for the partition's reset registers and three edges out of reset
   after them, less the one edge that the enable register adds. An idle bank
   writes back its last entry within 64 cycles and then stops its clock.

   The decode term crosses the die. LI sits at the east end and the remote
   port at the west end, and each reaches the gate of the farthest column
   (``u_bank0`` and ``u_bank4`` from LI, ``u_bank3`` and ``u_bank7`` from the
   remote port) over 500 to 575 um. That is too far for one cycle, so the enable
   registers are held to the centre placement region with XQ, and the path
   is split there into two budgeted crossings (see *Budgets*). Beside its
   gate, an enable register would miss by several hundred picoseconds.

   An isolated read to a stopped bank (request handshake at ``k``, WCB empty,
   no request for longer than the gate's drain time) gets these edges:

   ======  ==========  ===============================================  ===============================================================
   Edge    Bank clock  Term that opens the gate (its cycle)             In the bank and at the top
   ======  ==========  ===============================================  ===============================================================
   k+1     stopped                                                      XQ takes the request, the enable register takes LI's decode
   k+2     passes      decode at LI (``k``)                             BL, the request lands
   k+3     passes      XQ's bus valid (``k+1``)                         SA, grant and SRAM address, ``P_rsp_valid`` and the credit set
   k+4     passes      ``bus_seen`` (``k+2``)                           RD, SRAM data, XR registers its grant, flag and credit clear
   k+5     passes      ``home_busy`` (``k+3``)                          BO, response head, grant landed in its copies
   k+6     passes      ``home_busy`` (``k+4``)                          XR takes the bus, the bank pops its queue
   k+7     passes      ``home_busy`` (``k+5``)                          LO, ``local_rsp_valid`` high
   k+8     passes      ``home_busy`` (``k+6``)                          response handshake
   k+9     stopped
   ======  ==========  ===============================================  ===============================================================

   ``home_busy`` is registered in the bank from the landing flag at ``k+3``,
   so it covers edges from ``k+5`` on, and ``bus_seen`` covers ``k+4`` between
   them. Without it, RD would miss its edge, the response
   would reach its head two cycles late while XR took the stale head, and the
   flag and credit registers, held over the stopped edge, would earn a second
   grant and a second credit. An isolated write gets the same edges, and its
   WCB entry, allocated at ``k+4``, keeps the gate open through
   ``~home_wcb_empty`` until its write-back is done.

Clock gates in the bank
   Clock gates inside both levels use ``spm_clock_gate`` with the test enable
   on ``scan_en``. In the bank, each gate of the RTL (20 in bank-07, 22 at
   synthesis, revision 1) is copied once for every group of about 16
   registers and placed at the group's centre, and the tree is built on
   ``clk`` alone (bank-07). A gate is then clocked one
   cell ahead of its registers. With the tree builder's own gates the enables,
   which come from the ports, lost 222 ps to the gap between gate and
   registers.

=========  =============  ===========  =========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  =========================================
func       0              0            functional clocks
shift      1              1            top domains on ``scan_clk0``, banks by phase
capture    1              0            as shift
=========  =============  ===========  =========================================

In both test modes the banks run on their phase: ``scan_clk0`` for
``u_bank0`` and ``u_bank7``, ``scan_clk1`` for ``u_bank1`` and ``u_bank6``,
``scan_clk2`` for ``u_bank2`` and ``u_bank5``, and ``scan_clk3`` for
``u_bank3`` and ``u_bank4``. Each phase thus draws shift current from one
partition in each row.

Note that the kit's ICG with its test enable held at 1 passes no rising edge
in OpenSTA, so a case value of 1 on ``scan_en`` or ``test_mode`` would leave
every register behind a gate unclocked. The flow's own SDC leaves both free.
The sign-off test modes leave the two ports free as well, and put the case
values where they select: 1 on every scan flop's ``SE`` pin in shift (0 on
``scan_en`` in capture), and 1 on the clock muxes' ``test_mode`` inputs in
both test modes. Every register of both levels is then clocked on its phase
in shift and capture. OpenSTA keeps a scan flop's ``D`` and ``SI`` checks
whatever ``SE`` holds, so both test modes time both paths. ``test_mode`` and
``scan_en`` are bounded to one scan period, like the resets, with no hold
check.

Scan
----

The design has full scan, inserted after synthesis by the project's odb
scripts. Every flop is a scan flop, and the SRAMs are disabled (chip enable
held low) in both test modes.

- Chains never leave their level. A partition's chains stay on its one clock,
  so they never change phase.
- Top chains may cross the top's clock domains, which all run on
  ``scan_clk0`` in test modes. A lockup latch is placed wherever a chain passes
  from one clock tree to another, clocked from the launching tree.
- No chain starts or ends on the first stage of a synchronizer. Every top
  chain begins and ends on a core register.
- Every chain holds at most 1,000 flops, and every chain of the slice is
  within 5% of the longest.
- The partition declares ``scan_in[BANK_SCAN_CHAINS-1:0]`` and
  ``scan_out[BANK_SCAN_CHAINS-1:0]``. The top carries every chain to
  ``scan_in[SCAN_CHAINS-1:0]`` and ``scan_out[SCAN_CHAINS-1:0]`` on the north
  edge, the partitions' chains first (``u_bank0`` on 0 to 6, up to ``u_bank7``
  on 49 to 55) and the top's own on 56 to 71.

``BANK_SCAN_CHAINS`` is 7 and ``TOP_SCAN_CHAINS`` is 16, so ``SCAN_CHAINS`` is
72. The counts are derived under *Scan chain length*. The chain description
files ``scan/spm_bank.chains`` and ``scan/ceiba_spm.chains`` are generated from
the databases by ``make scan-describe`` and give every chain's ports, phase,
length, lockup latches and inversions. Their summaries read as follows, from
the placed databases of revision 1 (top-18's placement, bank-13).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Longest
     - Shortest
     - Lockup latches
   * - ``spm_bank``
     - 7
     - 6,579
     - 940
     - 939
     - 0
   * - ``ceiba_spm``, top chains
     - 15
     - 14,178
     - 946
     - 945
     - 13
   * - ``ceiba_spm``, whole slice
     - 71
     - 66,810
     - 946
     - 939
     - 69

The shortest chain is 0.993 of the longest. ``scan_clk0`` carries 29 chains
(``u_bank0``, ``u_bank7`` and the top), and each other phase 14. Six top chains
cross between the core, link and AHB trees, with 13 crossings in all, and the
other 56 lockup latches are the partition entry latches below.

Every partition chain enters its partition through a lockup latch at the top
(``scan_entry_<bank>_<chain>``, a ``DLLx1``) placed between the ``scan_in``
port and the partition pin. The latch is clocked from the partition's clock
pin net, at the output of its root gate, and is open while that clock is low.
It holds each bit for half a scan period past the rising edge, which the
partition's first flop, clocked later through the partition's own tree, needs
for hold. For ``u_bank1`` to ``u_bank6`` the latch is also the only register
of the phase at the top, so the shift budgets of their ports count from its
clock arrival. The 56 entry latches add no shift bit, and the partitions'
``scan_out`` pins reach their ports directly (scan-02).

The root gates take ``test_mode`` on their test enable, which the test modes
leave free, so the entry latches and the partitions are clocked on
``scan_clk1`` to ``scan_clk3`` in sign-off's test modes, and the entry paths
are timed there.

In functional mode the top declares the ``clk_core`` paths into the
partitions' ``scan_in`` pins false, because no functional data can pass
them. ``make scan-entry-check`` proves this on the partition's final netlist.
Each ``scan_in`` bit must reach nothing but SI pins of scan flops (``SDFH``
and ``SDFL``), through buffers and inverters only (``BUFx*``, ``HB*xp67`` and
``INVx*``). The SE pin of each of those flops must trace back to ``scan_en``
through the same cells with an even number of inversions, so the flop loads
its D pin while the top holds ``scan_en`` at 0. The number of bits must also
match the chain description. Any other load, a cell or statement that the
check cannot classify, or a missing file fails it. On the final netlist of
bank-10 each of the 7 bits reaches one SI pin, that of the first flop of its
chain, through three or four buffers, and each of those SE pins comes from
``scan_en`` through three or four buffers without inversion.

Floorplan
---------

Partition
   The partition is a 1.5:1 rectangle with every port on its south (long)
   edge, alternately on M3 and M5. Its size follows from the synthesized
   netlist (see *Partition outline*). The frozen bank is 150.768 x
   101.520 um (bank-10), and the revised one is 151.200 x 102.060 um
   (top-16). The five SRAMs stand unrotated along the north edge.
   West to east they are placed as a data pair (FN, N), the check SRAM (N) and
   a second data pair (FN, N). Each pair faces its left-edge M4 pins into one
   shared channel (A and B), and the check SRAM has a channel of its own (C).
   Rows are cut 2 um around every SRAM. The landing registers and the input
   queues lie at the port edge, the WCB in the middle, and RD, ECC and RMW
   logic beside the SRAM channels. The partition routes on M1 to M6 and keeps its supplies at or
   below M6.

Top
   The partitions sit in two rows of four around an east-west spine. The north
   row holds ``u_bank0`` to ``u_bank3`` from west to east in R0, and the south
   row ``u_bank4`` to ``u_bank7`` in MX, so that both rows face the spine.
   Channels between partitions are 11.664 um, since the column pitch is
   rounded down to the 0.432 um grid to keep them within 12 um. The link unit
   and remote port sit at the west end of the spine, the local port at the
   east end. Each of XQ's bus registers starts global placement at the
   centre of the partition pins that it drives, in four rows a port at the
   middle of the spine. The root gates' enable registers start at the middle
   of the spine. LI's entries and write pointer, all of LO and the last gate ahead
   of each local output start in the spine rows at the east edge, level with
   the pins that they connect to, and each of LI's four write-data select
   copies starts level with the write-data pins of its quarter. LI's count,
   read pointer, valid and ready are placed freely, since XQ's ready, which
   they take, depends on LI's head at the centre. The scan stage's rough
   placement, on which the chains are ordered, holds the same cells at the
   same points. Each
   partition's reset register starts in the spine row beside its partition's
   ``rst_n`` pin. All of them are held only through global placement and
   legalized with the rest. XR, the home agent, the register block and the
   rest of the clock root are placed freely. XR's slots held in a thin block
   at the middle of the die drew the four merged response buses into one band
   and overflowed the first global route pass about ninety times over
   (top-24). An
   80 um region that held XQ kept every other cell out of the spine centre
   and pressed each XQ against its edges, whose two walls overflowed global
   route (top-08, top-15). The rows between each partition row and
   the die edge are removed, so that no repeater is placed where its net must
   cross a partition. The top routes on M1 to M7, with M7 over the partitions.

Top pins
   The flit port with ``clk_link`` and ``rst_link_n`` is placed on the west
   edge along the spine, and the local port on the east edge along the spine,
   its 610 pins evenly over the spine's 90 um, request and response bits
   interleaved, on M4 and M6 by turns.
   AHB-Lite, ``clk_ahb``, ``rst_ahb_n``, ``clk_core`` and ``rst_core_n`` enter
   the south edge at the middle channel, and the test pins the north edge
   there, which are the shortest ways to the clock root and register block.
   Pins use M4 and M6 on the west and east edges and M5 and M7 on the north
   and south edges.

Power
   The partition grid has M1 and M2 rails and M5 and M6 straps, with its
   supply pins on M6. At the top, M7 straps (0.544 um at 5.4 um) run over the
   whole die and land on the partitions' M6, under an M8 and M9 mesh of
   2.0 um straps that alternate VDD and VSS every 4 um. The supply bumps form
   a 50 um array with VDD and VSS in a checkerboard. Each 16 um pad feeds the
   two M9 straps of its net under it at five points each, 3 um apart.

Sizes and margins
-----------------

Partition outline
~~~~~~~~~~~~~~~~~

The SRAM sizes come from the kit's LEF views.

=============================  =====  ================  ============
Item                           Count  Size (um)         Area (um2)
=============================  =====  ================  ============
``fakeram_256x64``             4      16.72 x 42.0      2,808.96
``fakeram7_256x32``            1      8.36 x 42.0       351.12
SRAM total                                              3,160.08
=============================  =====  ================  ============

The plan took about 3,200 um2 of standard cells and so a core of about
11,800 um2 (133 x 89 um). The first synthesis gave more, and the floorplan is
now derived from the netlist by these steps:

- Each flop is counted at the size of its scan replacement (SDFHx1, 0.365 um2
  in place of 0.292 um2), since scan is inserted after the core is sized.
- The core is (cells + 3,160 um2) / 0.54, as a 1.5:1 rectangle, with its width
  on the 0.432 um grid and its height in whole pairs of rows.
- The die adds four rows (1.08 um) on every side for the pins and the taps.

At 5 entries this gave 4,916 um2 of cells and a core of 14,955 um2 (bank-02).

.. list-table::
   :header-rows: 1

   * - Bank
     - Cells after synthesis
     - Cell area after synthesis (um2)
     - Die (um)
     - Utilization
     - Run
   * - plan, 5 entries (*estimate*)
     - 24,000
     - 3,200
     - 133 x 89
     - 54%
     -
   * - 5 entries
     - 33,382
     - 4,401
     - 151.632 x 102.060
     - 54.1%
     - bank-02, bank-05
   * - 4 entries
     - 30,227
     - 4,040
     - 148.176 x 99.900
     - 53.9%
     - bank-06
   * - 4 entries, RTL of bank-07
     -
     -
     - 146.880 x 98.820
     -
     - bank-07
   * - 4 entries, three-entry input queues (frozen RTL)
     - 31,028
     - 4,275.4
     - 150.768 x 101.520
     - 54%
     - bank-10
   * - 4 entries, landing register, four-entry input queues, three-entry
       response queues, before the favoured write
     - 31,604
     - 4,332.4
     - 151.200 x 102.060
     - 54%
     - at synthesis, revision 1
   * - revision 1 with the favoured write (current RTL)
     - 31,544
     -
     - 151.200 x 102.060
     -
     - bank-11, top-16

Cell counts include the five SRAMs. At 148.176 um the SRAM row takes 75.24 um
and leaves channels of 27.216 um (A and B) and 16.344 um (C) (bank-06).

The revision adds 516 cells to the partition (31,544 against 31,028). The
outline was derived from the netlist before the favoured write, which had
57.0 um2 more standard-cell area than the frozen RTL. The favoured write
lowers the count by 60 cells and leaves the outline as derived, and the
floorplan of the revised top uses that outline (top-16). The partition has
6,579 flops (6,471 before) and 22 clock gates. The input queues grew by
632 flops and the response queues lost 526, while removing BI saved almost
nothing at the bank's own level (938 flops before, 932 after), because SA now
holds what BI held. By the steps above, the outline at 54% is 151.200 x
102.060 um, 15,431 um2 against the goal of 16,000 um2 for the partition's
outline.

The south edge carries 1,233 signal pins (2 x 316 request, 2 x 270
response, 43 home agent, 4 clock, reset and test, 14 scan). On the frozen
150.768 um there are 4,188 M3 tracks at 0.036 um and 3,141 M5 tracks at
0.048 um. The pins lie 0.122 um apart on average, alternately on M3 and M5,
so pins on one layer are 0.245 um apart. The revised partition is 0.432 um
wider, so its pins lie slightly farther apart.

Spine tracks
~~~~~~~~~~~~

The horizontal layers have these pitches in the kit's technology LEF and the
platform's track file. M2 carries six signal tracks in each 0.270 um cell
row, with the seventh on the rail. The floorplan's spine is 90 um high
(90.18 um on the row grid of the frozen die).

=====  ===============  ======================  ======================  =============
Layer  Pitch            Tracks in 90 um         Usable share (assumed)  Usable tracks
=====  ===============  ======================  ======================  =============
M2     6 per 0.270 um   333 rows x 6 = 1,998    50% (cell pins)         999
M4     0.048 um         1,875                   80% (straps, vias)      1,500
M6     0.064 um         1,406                   80% (straps, vias)      1,125
Total                   5,279                                           3,624
=====  ===============  ======================  ======================  =============

The signals crossing the spine just east (or west) of its centre are:

==========================================================================  =======
Group                                                                       Signals
==========================================================================  =======
request fields of both ports (op, line, wdata, be, tag and epoch, 2 x 314)  628
response AND-OR buses of both ports (2 x 268)                               536
valid, credit, flag and grant for 4 banks and 2 ports                       32
home agent, shared (drain and injection)                                    20
home agent, per bank for 4 banks (4 x 23)                                   92
bank buses at the cross-section                                             1,308
port path between its edge and the centre (LI to XQ and XR to LO)           581
busiest cross-section                                                       1,889
==========================================================================  =======

The plan's figure of about 1,300 counts the bank buses. With the port path
on its own half, the busiest cross-section needs 1,889 of about 3,600 usable
tracks (52%). In the 60 um spine of the first floorplan it needed 79% of
about 2,400, which left little room for detours around the spine logic.

The count holds only if each port's response bus is one bus along the spine.
Synthesis first turned each port's OR into one tree beside XR, so all eight
partitions' response buses ran to the centre, and the first global route of
the top overflowed there by 669,360 (top-07). The OR now runs in
``spm_rsp_merge`` modules that synthesis keeps, the two partitions of a column
first and then the columns toward the centre from each end. That brought the
overflow to 175,364 with the 60 um spine, and to 47,236 with a spine of 90 um,
which the floorplan now has (top-07). What was left lay at the edges of the
centre placement region, and went with the region's change (top-08).

Receive FIFO credit loop
~~~~~~~~~~~~~~~~~~~~~~~~

A credit must return before the adapter runs out, or the link waits. The
loop, in link cycles of 1.25 ns (one core cycle is 0.8 link cycles):

=================================================================  ===========
Step                                                               Link cycles
=================================================================  ===========
flit registered at the west edge                                   1
FIFO write and Gray write pointer register                         1
pointer synchronizer into ``clk_core`` (3 core cycles with phase)  2.4
core reads the entry (decode register)                             0.8
Gray read pointer register                                         0.8
pointer synchronizer into ``clk_link``, with phase                 3
credit output register                                             1
adapter takes the credit and sends (assumed)                       1
Total                                                              11
=================================================================  ===========

At one flit per link cycle the adapter needs 11 credits in flight, so 16
entries leave 5 for the core side stalling (the remote port waits for a
reservation, or XQ for a bank credit).

Transmit reservation loop
~~~~~~~~~~~~~~~~~~~~~~~~~

A reservation is held from admission until the core sees the entry read:

=================================================================  ===========
Step                                                               Core cycles
=================================================================  ===========
admission to transmit FIFO write (XQ, BL, SA, RD, BO, XR, encode)  7
write pointer synchronizer into ``clk_link``, entry read and sent  3.75
read pointer synchronizer into ``clk_core``, with phase            3
reservation counter update                                         1
Total                                                              about 15
=================================================================  ===========

An equal mix of remote reads and writes fills the receive link (3 flits per
pair), which is 0.27 pairs per core cycle, and needs 3 response flits per
pair, so 0.8 flits per core cycle (the full transmit link). Over 15 cycles
that is 12 flits reserved, so we use 16 entries. With 8, admission would
stall about a third of the time.

Link reset timing
~~~~~~~~~~~~~~~~~

The adapter must deliver every flit and credit that it sent within 16
``clk_link`` cycles of seeing ``link_up`` fall. ``link_up`` stays low for at
least 32 cycles, twice that bound, so that nothing sent in one session arrives
in the next (finding 2 of the protocol models). The bench's adapter delays its
flits and credits by up to 16 cycles in the even-seeded random run and in
``+test=model_cases``.

Bank queue depth
~~~~~~~~~~~~~~~~

XQ sends at edge ``t``. The request lands at ``t+1``, and if it is the head,
the arbiter grants it into SA at ``t+2``, where the bank registers its credit
pulse. XQ registers the pulse again at ``t+3``, counts it in that cycle and can
send on it at ``t+4``. The loop is 4 cycles, so 4 entries per port (the landing
register and three stored entries) keep one request per cycle flowing to one
bank.

With the pulse used directly at XQ the loop was 2 cycles and 2 entries were
enough, but the placed top then missed 1.0 ns by 245.6 ps on the path from a
partition's credit register across the spine, through XQ's ready and the
remote port's admission, into the receive FIFO's read pointer (top-07). The
third entry came with the credit registered again at XQ, and the fourth with
the landing register. The input queues of both ports grew by 632 flops with
the revision (at synthesis, revision 1).

Response queue depth
~~~~~~~~~~~~~~~~~~~~

A slot is reserved at the SA edge ``t`` of its request and freed by the pop
at ``t+3``: the flag at ``t``, the grant at XR at ``t+1``, the grant landed in
the bank at ``t+2`` with the head in place, and the pop at the next edge. A
slot is therefore held in three cycles (``t`` to ``t+2``). The queue counts a
pop at the edge that frees its slot as room, so a grant in cycle ``t+2`` can
take the slot that the pop frees, and three slots keep one response per cycle
flowing per port.

The queues had a fourth entry while BI was a stage, since a slot then lived
from the grant into BI. Without it, each port's queue loses one entry of 267
bits, and the partition saves 526 flops with the grant copies counted.

XR output buffer
~~~~~~~~~~~~~~~~

A grant decided in cycle ``c`` is in the XR grant register in cycle ``c+1``
and in the bank's own register in cycle ``c+2``, when the bank drives the
bus, and the response is in the buffer from cycle ``c+3``. While the port
takes one response per cycle, every cycle starts with one response in the
buffer and two grants in flight, and one response leaves, so a new grant
needs a third slot. With two slots the port would get one response every
other cycle.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times each peak workload's power. The two
levels' drops add, so we split it:

=========  ================  ===============  ===========================
Level      At 1.25 x power   At the power     At 0.63 V, 1.25 x / 1.0 x
=========  ================  ===============  ===========================
top        2.25%             1.80%            14.2 mV / 11.3 mV
partition  0.75%             0.60%            4.7 mV / 3.8 mV
total      3.00%             2.40%            18.9 mV / 15.1 mV
=========  ================  ===============  ===========================

Static drop scales with current, so the sign-off check, which runs at the
workload's own power, uses 2.25 / 1.25 = 1.8% and 0.75 / 1.25 = 0.6%. The top
gets the larger share because its path from the bumps through thin M9 and M8
dominates, while a partition's own grid spans under 150 um. The split is an
*estimate*. The SRAMs are taken at 3 mW (``fakeram_256x64``) and 2 mW
(``fakeram7_256x32``) in functional mode, 112 mW for all 40, and at 0.1 mW
each in shift, where the project's own script (``make ir-check``) checks 1.25
times the shift power. No IR figure has been measured yet, because neither
level has a routed database with extracted wires.

Scan chain length
~~~~~~~~~~~~~~~~~

With ``F`` flops in a partition after the first synthesis, ``T`` flops at the
top and ``L`` the longest partition chain:

- ``BANK_SCAN_CHAINS`` = ceil(``F`` / 1,000) = ceil(6,185 / 1,000) = 7, so the
  partition chains are 884 flops long at 5 entries (bank-02).
- ``TOP_SCAN_CHAINS`` is a number of top chains for which every chain of the
  slice is within 5% of the longest. With ``T`` = 12,735 (top-01) and ``L`` =
  884, 14 chains of 910 and 15 chains of 849 pass, and 16 chains of 796 do not
  (0.900).
- At 4 entries the partition has 5,826 flops and ``L`` = 833 (bank-06). Then 15
  chains of 849 pass (833 is 0.981 of 849), 16 chains of 796 pass, and 14
  chains of 910 do not (0.915).

We chose 15, the only count that passed at both bank sizes, so that the
package did not have to change again with ``WCB_ENTRIES``. The partition
rebuilt for bank-07 has 5,837 flops, which gives chains of 833 and 834.

The response handshake of top-05 added a third response slot to each XR, a
request register to the home agent and four flops to each partition, so ``T``
is 13,733 and a partition chain 834 or 835. Then 15 chains of 916 no longer
pass (0.910), and 16 chains of 859 do (0.971). At 5 entries 16 chains also
pass (859 is 0.972 of 884), so 16 is again the only count that passes at both
bank sizes.

The third input-queue entry and the remote port's skid (top-08) bring the
partition to 6,471 flops in chains of 924 and 925, and ``T`` to 14,063. Then
16 chains of 878 and 879 miss by one flop (878 is 0.949 of 925), and 15
chains of 937 and 938 pass (925 is 0.986 of 938), so ``TOP_SCAN_CHAINS`` is
15.

The revised partition has 6,579 flops (at synthesis, revision 1), so its 7
chains hold 939 and 940. The revision adds 29 flops to the top (the eight
reset registers, the eight ``bus_seen`` registers, a bit of the reset tail and
six in each XR), so ``T`` is near 14,100 (*estimate*). Then 15 top chains of
about 940 pass, 14 chains would pass 1,000 flops, and 16 chains of about 881
would not be within 5% (0.937). ``TOP_SCAN_CHAINS`` stays 15, and the counts
are checked again on the scanned databases of the revision.

The closure changes after the repairs add 148 flops to the top, most of them
the four copies of the link FIFOs' read select, so ``T`` is 14,336 at the
scan stage (top-24). Fifteen chains of 956 would still pass (0.983), but a
trial that also registered XQ's payload twice reached 14,948, where 15 chains
of 997 miss (0.943) and 16 chains of 934 pass. ``TOP_SCAN_CHAINS`` was set to
16 for that trial and is kept, since on the RTL without it 16 chains of 896
pass too (0.953 of 940).

Die
~~~

The top's floorplan sets the die from the partition's abstract. In top-02 the
partition abstract was still the 5-entry bank (151.632 x 102.060 um).

.. list-table::
   :header-rows: 1

   * - Axis
     - Sum
     - um
   * - width
     - 20.304 west end + 3 x 163.296 column pitch + 151.632 partition + 12 east end, on the 0.432 um grid
     - 673.920
   * - height
     - 5.400 edge + 102.060 + 60.210 spine + 102.060 + 5.400 edge, on the 0.27 um row grid
     - 275.130

The first die as placed was 673.920 x 275.130 um (top-02), against the plan's
first estimate of 600 x 250 um. The same sums on the partition of top-06
(146.016 x 98.280 um) give the die placed in top-06, 651.456 x 267.570 um.
With the 90 um spine of top-07 the height grows by about 30 um. The partition
with three-entry input queues is 150.768 x 101.520 um, and the die on it is
670.464 x 304.020 um (top-08). The die was fixed at RTL freeze from the placed
design.

On the revised partition of 151.200 x 102.060 um the same sums give a
column pitch of 162.864 um (channels stay 11.664 um) and a die of 672.192 x
305.100 um, and the floorplan stage of the revised top has that die
(top-16). It is 205,086 um2, against the goal of 211,000 um2 for the die and
203,834 um2 at freeze. The sums are:

- width: 20.304 west end + 3 x 162.864 + 151.200 + 12 east end = 672.096,
  672.192 on the 0.432 um grid;
- height: 5.400 + 102.060 + 90.180 spine + 102.060 + 5.400 = 305.100, on the
  row grid.

Cells
~~~~~

The plan's estimates and the measured counts differ widely. We correct the
plan here and neither pad nor cut the design to meet it.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Measured
     - Run
   * - ``spm_bank``, synthesized, 5 entries
     - 24,000
     - 33,382
     - bank-05
   * - ``spm_bank``, synthesized, 4 entries
     - 24,000
     - 30,227
     - bank-06
   * - ``spm_bank``, after global route
     -
     - 32,634 (taps aside)
     - bank-07
   * - ``ceiba_spm``, synthesized
     - 16,000 (plan), 20,000 (review)
     - 42,608 standard cells, 39,881 without buffers and ties
     - top-01
   * - ``ceiba_spm``, placed
     -
     - 56,168 (taps aside), 16,274 of them buffers
     - top-02
   * - ``spm_bank``, synthesized, frozen RTL
     - 31,000 (planned from here)
     - 31,028
     - bank-10
   * - ``ceiba_spm``, synthesized, frozen RTL
     - 49,000 (planned from here)
     - 49,043
     - top-14
   * - ``spm_bank``, synthesized, revision 1
     - 31,000
     - 31,544 (31,604 and 4,332.4 um2 of standard cells before the favoured
       write)
     - bank-11
   * - ``ceiba_spm``, synthesized, revision 1
     - 49,000
     - 49,864 cells in the synthesized netlist (49,807 and 7,466.8 um2 of
       standard cells before XR's phase pointers)
     - top-16

The top has 12,735 registers, and the link unit holds 8,565 of them. Its two
16 x 256 flit FIFOs alone are 8,192 registers with their 16-to-1 read
multiplexers, which the estimate did not count. The bank is 26% over its
estimate at 4 entries. Eight banks after global route and the placed top
come to about 317,000 cells as placed, against the 208,000 of the
requirements.

The planned sizes are therefore corrected to the first synthesis of the
frozen RTL: 31,000 cells for ``spm_bank`` and 49,000 for ``ceiba_spm``, so
about 297,000 for the slice (8 x 31,028 + 49,043). The area goals are
16,000 um2 for the partition's outline and 211,000 um2 for the die.

The revised RTL comes to 302,216 cells for the slice (8 x 31,544 + 49,864),
about 2% over the corrected sizes. The partition grows by 516 cells. The top
grows by 756 cells over the RTL before the revision (49,051 cells and
7,447.5 um2 in the same synthesis), and 512 of them are the ``BUFx2`` behind
XR's centre OR (see *Responses two cycles ahead*). Both outlines stay within
their area goals (see *Partition outline* and *Die*).

Cell flavours
~~~~~~~~~~~~~

Both levels synthesize with ``ASAP7_USE_VT = RVT LVT`` and load no SLVT
library. SLVT leaks about 40 times RVT at SS and 100 C, which counts against
the idle-power target, and with SLVT offered ABC put 36% of the bank's cells
in it, over the 25% cap (bank-01). Flops, ties and clock buffers come in
RVT, and LVT only where ABC needs it for speed. Repair can only swap between
the loaded flavours, so it adds no SLVT either.

.. list-table::
   :header-rows: 1

   * - Level
     - LVT share
     - SLVT
     - Run
   * - ``spm_bank``, after global route
     - 25.0% of cells
     - none
     - bank-07
   * - ``ceiba_spm``, synthesized
     - 7% of cells
     - none
     - top-01

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Run
   * - ``spm_bank``, placed, ideal clocks
     - +24.4
     - +3.3
     - bank-06
   * - ``spm_bank``, clock tree and global route
     - +8.3
     - +4.9
     - bank-07
   * - ``ceiba_spm``, placed, ideal clocks
     - -490.0
     - +20.7
     - top-02
   * - ``ceiba_spm``, placed, ideal clocks, trial partition views
     - -261.7
     - +6.5
     - top-05
   * - ``spm_bank``, merged RTL, clock tree and global route
     - -33.4
     - +5.0
     - top-06
   * - ``ceiba_spm``, placed, ideal clocks, routed partition views
     - -202.2
     - +7.7
     - top-06
   * - ``ceiba_spm``, frozen RTL, clock tree and global route, partition views with their wires
     - -241.6
     - -23.2
     - top-14

Hold buffers take 3.49% of the bank's cell area after global route
(bank-07). In top-02 the top failed setup by 490 ps on the response round
trip from the XR grant register through ``local_rsp_ready`` of the farthest
partition, its arc to the response fields and the OR of the eight buses
(1,426 ps against 936 ps). The handshake two cycles ahead removes that path.
On partition views with a clock tree but no routes, the placed top fails by
261.7 ps on the request line from XQ to the far partitions, and the response
fields miss by 72.2 ps through the OR of the buses before any setup repair
(top-05). These figures are *estimates*.

On the merged RTL with the fence result registered, the routed partition
misses by 33.4 ps on its response outputs, whose 700 ps budget leaves 270 ps
after the clock. The top placed on its views fails by 202.2 ps, spread over
the remote port's window check, the credit returns and the request line, and
the response and fence paths pass (top-06). The top's figures are
*estimates*.

The top of the frozen RTL, rebuilt on partition views that carry the
partition's extracted wires, misses by 241.6 ps at global route. After its
tree every miss of more than 142 ps runs from the core reset register into a
partition's ``rst_n`` or from XQ's buses into ``u_bank3``, whose request pins
have setup arcs of 331 to 338 ps behind 241.7 ps of clock insertion in the
view. The home agent's drain epochs and the response buses back into XR miss
as well (top-14). The partition boundary under *Bank* and the reset
registers under *Resets* remove these paths.

Budgets
~~~~~~~

Each spine crossing has a budget of its own within the 1.0 ns cycle, taken
from the measured paths of the placed and routed tops rather than from a
wire rate alone, and the partition's port budgets in its sign-off
configuration follow these budgets. The earlier budgets gave the top 300 ps
of each request, home agent and reset crossing and the partition the rest,
from about 0.5 ps/um of repeated wire at SS. The placed top measured about
1.5 ps/um (the XR grant register reached the farthest partition's
``P_rsp_ready`` in 456 ps over about 300 um, top-02), so that split was
replaced.

Since every functional input lands in a register at its pin and every output
leaves a register through at most one gate, each crossing is wire from a
register on one side to a register on the other. The top of b385057 at
global route (SS, top-14) gives these paths, with repeated wire at 1.0 to
1.6 ps/um:

.. list-table::
   :header-rows: 1

   * - Path
     - Length (um)
     - Delay (ps)
   * - XQ's ``bus_wdata[7]`` to ``u_bank7``
     - 258.7
     - 410.0
   * - core reset register to ``u_bank3/rst_n``
     - 374.0
     - 328.3
   * - XR's ``grant[0]`` to ``u_bank0/local_rsp_ready``
     - 354.5
     - 364.5
   * - ``u_bank3/local_req_credit`` to XQ's credit register
     - 261.9
     - 371.7
   * - ``u_bank3/local_rsp_valid`` to XR's arbiter register, with the arbitration
     - 242.6
     - 601.9
   * - ``u_bank0/local_rsp_rdata[0]`` to XR's register, through the OR merge
     - 509.5
     - 718.0

The farthest partition pin lies about 375 um from a spine register, which at
1.5 ps/um comes to about 560 ps with the register's clock-to-output. The
partition's port budgets, which are the top's share of the cycle, are
therefore:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share (ps)
     - Left to the bank (ps)
     - Bank's own path
   * - every functional input (request fields and ``P_req_valid``,
       ``P_rsp_ready``, ``home_*`` and ``rst_n``)
     - 600
     - 370
     - pin to its landing register, or to the landing register's clock gates
       for ``P_req_valid``
   * - flag and credit outputs (``P_rsp_valid``, ``P_req_credit``) and the
       ``home_*`` outputs
     - 650
     - 320
     - register to pin, about 100 ps
   * - response outputs (``P_rsp_op``, ``P_rsp_rdata``, ``P_rsp_tag``,
       ``P_rsp_status``)
     - 680
     - 290
     - grant register copy, its AND gates and the pin, about 285 ps on the
       routed partition (bank-11)
   * - test inputs (``test_mode``, ``scan_en``, ``scan_in``) and ``scan_out``
     - 300
     - 670
     - pin to the entry latches and the scan-enable tree, or the last chain
       register to its pin

The bank's share is what remains of the cycle after the 30 ps setup
uncertainty. The flag budget covers XR's arbitration behind the wire, and the
response budget covers the merge of ten sources. The response budget was 700 ps until the routed partition of
revision 1 needed about 285 ps on its side (bank-11). At 718.0 ps the response
path of b385057 missed its 700 ps by 18 ps, with XR's source multiplexer
still in it. The merged bus removes that multiplexer, and the centre level
of the OR sits in XR, where synthesis sizes it for the load of the buffer. Both minimums are 0, because the top balances its spine
registers to the partitions' clock insertion. The figures rest on a global
route, so they are *estimates* until the revised top is routed.

The root gates' decode term is split at the middle of the spine (see *Root
gate enables*). From LI's or the remote port's output to an enable
register at the centre is about 340 um, about 510 ps of wire, which with the
clock-to-output and the bank decode leaves about 350 ps of the cycle. From
the enable register to the farthest gate is about 330 um, about 500 ps. The
gate is clocked ahead of the top's registers by the partition's insertion
(241.7 ps in its view), so that path has about 730 ps less the gate's setup
(*estimate*). Neither path has been measured, since the enable registers
were placed freely until now.

- Hold buffers stay under 10% of cell area at each level.
- Idle standard-cell power is at most 15% of full load at each level, at SS.
- The bench reports ``FIGURE local_accept_pct`` and ``FIGURE flit_accept_pct``
  (100 in the conflict-free window, which includes an equal mix of remote
  reads and writes) and ``FIGURE read_latency_cycles`` (an isolated read as
  defined under *SRAM priority*, at most 8).

Reference model
---------------

``model/ceiba_spm_model.py`` models the slice at the level of requests and
responses, and ``tests/test_model.py`` exercises it. It holds write data in
its buffer until a write-back that this specification makes certain (a fence
or ``FLUSH`` drain, or the idle write-back), because the RTL may write an entry
back at any earlier time without any read seeing it. As a result:

- Read data, fence completion, errors and the reset effects are exact.
- The ECC status of a read that meets a buffer entry depends on timing and is
  marked inexact. So are the ECC counters for a line written several times
  before its write-back, since the RTL may write it back in between.
- After a core reset, the words that a lost entry touched are marked unknown
  until a write covers them whole.

The bank protocol and the credit loops are model-checked separately, as
described in the Protocol models note. Its two findings are rules of this
specification: the start patience under *Write-combining buffer*, and the
low time of ``link_up`` under *Link reset timing*.

RTL freeze
----------

The RTL is frozen at 3c91adf, the last change before the first full pass of
both levels: three-entry input queues with the credit registered again at XQ,
the remote port's skid, and 15 top scan chains. ``WCB_ENTRIES`` is 4,
``BANK_QUEUE_DEPTH`` 3, ``BANK_SCAN_CHAINS`` 7 and ``TOP_SCAN_CHAINS`` 15. The
partition is 150.768 x 101.520 um and the die 670.464 x 304.020 um (top-08),
which is the outline proposed for the locked limits.

From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The top's repaired timing after its tree already
gives such reasons (top-08), and these changes are expected:

- The root gate enables miss by up to 490.6 ps, since each gate sits beside
  its partition and is clocked ahead of XQ, 300 um away. The enable can be
  registered beside each gate from terms known one cycle earlier.
- LI's BASE check misses by 222.5 ps into its error flag, and the remote
  port's window check missed by 210.4 ps in the placement with the 120 um
  region. The check result can be registered one stage later, since it is
  needed only at XQ.
- The response flags reach XR's arbiter from the far partitions 177.2 ps
  late, as XR is no longer held at the centre.

These figures are from the top with the 80 um region after its tree and
repair. XQ's request bus to the far partitions (up to 179.4 ps) is a matter
of placement and repeaters rather than RTL.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

- The root gate enables are registered (top-08, root gate enables at
  -490.6 ps after the tree). A gate now opens in the cycle of XQ's bus
  rather than one cycle ahead of it, which the bank does not need, since
  it reads the bus at the end of that cycle, and closes one cycle after its
  last term.
- LI compares ``BASE`` in four six-bit groups at the port and combines them
  behind the head register (top-08, -186.1 ps at placement from
  ``local_req_addr`` into LI's error flag). A request is still judged against
  the ``BASE`` of the cycle in which it was taken.
- The remote port finds its ``BASE`` groups and permitted windows at
  admission and combines them behind its head register (top-10, -157.0 ps
  at placement from the header address into the skid). The check still uses
  the settings of the admission cycle.
- LO's clock gates no longer take ``local_rsp_ready`` in their enables
  (top-10, -171.9 ps after the tree from the port into the skid register's
  gate). The head register's gate opens whenever a response is taken or the
  skid is full, and the register holds through its own enable while the
  port is stalled. The skid register takes every accepted response. The
  port's handshake and latency are unchanged.

The partition boundary, the reset and the epoch distribution were then
changed as one revision of the architecture, because the top of the frozen
RTL missed by 241.6 ps at global route on the paths into and out of the
partitions (top-14). The local read and the write acknowledge stay at
exactly 8 cycles, and the reset exit of the core domain is two cycles longer.

- Every functional partition input lands in a register at its pin, and BI is
  gone, so the arbiter, the WCB compare and the hit select share the cycle
  into SA. The input queues have four entries with no bypass, and XQ's
  credits start at 4. In top-14 XQ's buses into ``u_bank3`` met setup arcs of
  331 to 338 ps behind 241.7 ps of clock insertion, because a request passed
  the queue's bypass and the arbiter before BI.
- Each partition's reset comes from a kept register of its own at the top
  and lands in the partition, and the root gates' reset tail is 4. The core
  reset register drove every partition's ``rst_n``, and from there every
  register, in one cycle (top-14).
- The drain epoch lands in the bank, ``home_busy`` comes from the landing
  flags, and the root gate takes ``bus_seen``. The home agent's drain epochs
  missed into the banks' compare logic (top-14).
- The fence completions and errors join the OR bus, each with its own
  register and grant, the centre level of the OR moves into XR, and XR has
  no source multiplexer. The bank's grant register has five copies. The
  response buses took about 960 ps from the bank's register to XR (top-14).
- The SRAM is claimed by an eligible read head rather than by the grant.
  With the grant, the synthesized partition missed by 138.1 ps (see *SRAM
  priority*). A waiting write-back access also takes the SRAM when the round
  robin turns to a write of the other port, since otherwise a read that lost
  to that write left the edge unused, and one bank served 0.666 requests per
  cycle with local reads against remote whole-line writes.
- The response queues have 3 entries, since a slot now lives from the grant
  into SA. This saves 526 flops.
- The new RTL needs its own floorplan, place and route and sign-off. Its
  synthesis figures are given under *Cells* and *Partition outline*.

The top of those repairs (top-22) missed setup by 286.7 ps at SS in sign-off,
on paths that the RTL put across the die. The next changes remove them, and
keep every port's handshake, latency and order cycle for cycle (the bench
passes on them unchanged):

- LI, LO and the remote port's request stage are buffers of two entries with
  write and read pointers, a count, and a registered valid and ready. An
  entry's gates take only the incoming valid and the module's own registers.
  XQ's credit check reached LI's head and skid gates through its ready
  (-264.5 ps routed from ``local_req_valid``), and ``local_rsp_ready`` reached
  the select of each of LO's 268 bits (-91.4 ps).
- LO's read pointer is kept in four copies, one for each quarter of the
  response mux, and LI's write data takes four copies of its read pointer
  (-130.4 ps from ``local_rsp_ready`` into the single pointer, top-23).
- The link FIFOs' read mux takes a registered one-hot select in four copies
  instead of the binary pointer (-116.5 ps from the receive FIFO's read
  pointer into the remote port, -87.5 ps on the transmit side, top-23).
- ``TOP_SCAN_CHAINS`` is 16 (see *Scan chain length*).
- Placement holds the local port's entries and LO at the east edge (see
  *Floorplan*).

Three faults found after release 1.0 were repaired in the top's RTL, each with
a bench case that failed before the repair (``flush_held_writes``,
``ahb_reset_core_write`` and ``make crossing-check``):

- The home agent holds ``E`` while a live epoch is 64 or more behind it (see
  *Epoch span*). ``FLUSH`` written again and again while a port held its
  responses ran ``E`` 128 past a held write, and ``FLUSH`` completed with the
  write still in the bank's input queue.
- The AHB slave acts on a core-register or shadowed write two edges into the
  data phase. It took ``ahb_hwdata`` at the first edge, before a reset that
  fell during the address phase could reach it, and raised its request to the
  core with bus data from after the master's reset.
- The register bridge keeps ``cack`` and its response through a core reset
  until the AHB side drops its request. The reset cleared ``cack`` and loaded
  an ``ERROR`` response while the slave could still sample the old one.

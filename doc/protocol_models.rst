Protocol models
===============

The bank protocol and the credit loops of the slice are checked in two Murphi
models under ``model/murphi``, run with Rumur. The pipeline model
(``bank_pipeline.m``) steps one ``spm_bank`` and its XQ registers clock by
clock. The message model (``slice_messages.m``) runs the ports, the link unit,
the crossbar, the home agent and one bank as processes that exchange messages,
in any interleaving. Both are sized at the smallest point where requests
collide, and both carry a ``VARIANT`` constant that breaks one rule on purpose.

Running the models
------------------

``make model`` builds and runs every configuration and fails when any of them
reports an error, times out or does not finish. ``make model-broken`` runs the
broken variants and fails unless each one reports its own expected error. A
single run is ``make model-one NAME=x SRC=bank_pipeline SETTING=FENCES
VARIANT_SET=4``. Neither target is part of CI.

Rumur emits C, which we compile with ``cc -O2 -mcx16`` and link with
``-lpthread``. Every run uses 4 threads and stops after 300 s, which counts as
a failure. Outputs go to ``build/model``. Idle fields (payloads of empty
stages, freed entries, invalid registers) are undefined, so that equal states
hash alike and a read of a stale payload stops the run.

Pipeline model
--------------

Each rule firing is one rising edge of ``clk``. The environment offers at
most one new request per port at each edge, so both ports can load XQ
together, and the rest of the edge is deterministic. The stages follow the
bank's pipeline from the landing register on, with the edges counted from the
request handshake at ``k``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - What the model holds and does at the edge
   * - k+1
     - XQ
     - one request register per port, loaded only with a credit, which it takes; a write is stamped with ``E``
   * - k+2
     - BL
     - the landing register, the newest entry of the port's queue of ``QUEUE_DEPTH`` (no bypass)
   * - k+2 and later
     - queue
     - the older entries, loaded from BL; the oldest entry is the port's registered head
   * - k+3
     - SA
     - the granted head with its registered WCB index; a read also takes its SRAM data at this edge
   * - k+4
     - RD
     - a read takes the indexed entry's bytes over the SRAM bytes and is compared with the expected value; a write merges into, or allocates, its indexed entry
   * - any
     - WCB
     - ``ENTRIES`` entries with line, data, byte-valid bits and epoch (the oldest epoch merged)
   * - any
     - write-back
     - start, SRAM read, RD, merge, SRAM write; a whole-line entry goes straight to the write
   * - t+2, t+3
     - credits
     - the bank registers one credit pulse per head granted in cycle t+1, and XQ counts it at the next edge
   * - t+2, t+3
     - epoch report
     - the bank registers its oldest held epoch (BL, queue, a write in SA, WCB), the top registers it again, and the home agent takes the oldest of it and each port's bus epoch in this cycle and the two before
   * - f+1, f+2
     - drain
     - the home agent registers the oldest outstanding fence, and the bank registers it again before its write-back start uses it

The arbiter grants one of the two registered heads in round robin. It holds a
write while its line is under write-back (DR-1), while a blocked needed
write-back has waited ``PATIENCE`` cycles to start, or while no entry would be
free after the write in SA has allocated, unless the write hits an entry or
the write in SA. It holds a read while a prepared write-back operation has
lost ``PATIENCE`` SRAM edges, or while the WCB is full and an operation is
prepared. In the same cycle, the granted head is compared with every entry
and with the write in SA, and the result is registered in SA: the hit entry,
the entry the write in SA merges into or allocates, or for a missing write
the first free entry that the write in SA does not take. The write uses that
index at RD without another compare.

The SRAM edge of SA belongs to the read granted in the cycle before it. The
write-back's next SRAM operation is prepared one edge ahead, and the model
lets it go at the first edge with no read granted. A write-back starts for an
entry that is whole, that is drained by an outstanding fence, or that leaves
at most one entry free. It does not start while a write to its line is in SA
or is being granted (the start compare). A started write-back that has lost ``PATIENCE``
SRAM edges to reads takes the next one, for its read and again for its write,
and so does every write-back while the WCB is full.

The RTL claims the SRAM differently (``spm_bank_arbiter``). A prepared
operation goes at every edge for which no read head is eligible, and while an
operation waits, no read is eligible if the round robin turns to a write of
the other port whose response queue has room (the favoured write of the
specification, section *SRAM priority*). The model has no favoured write. When
that write is granted, both give the edge to the write-back and grant the
write, so they agree. When the WCB compare holds the favoured write (its line
under write-back or held by the start patience, or no free entry), the RTL
grants nothing and the operation goes, while the model grants the read of the
other port and the operation loses the edge. These RTL traces, in which the
write-back goes ahead of a read that the model would grant, are outside the
model's state space. Their data, order and starvation checks, and the extra
cycle they add to a read's latency, rest on the testbench alone.

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - one entry per line
     - invariant over the WCB
   * - acknowledged write lost
     - invariant: with no write in SA, the WCB over the SRAM equals the newest granted write of every byte
   * - read returned stale data
     - assertion at RD against the value that the arbiter order gives
   * - write allocated a busy entry
     - assertion at RD on the registered allocation index
   * - requests of one port reordered
     - assertion at the grant on a sequence number per port
   * - fence completed early
     - assertion when the home agent sees the fence passed: no write of its epoch or older is in XQ, a queue, SA or the WCB
   * - input queue overflow, credit above queue depth
     - assertions at the landing register and at XQ
   * - credit loop longer than the queue
     - invariant at four entries: a port runs out of credits only while its queue holds two requests or more
   * - write-back starved
     - invariant: a needed or started write-back goes at most ``STALL_LIMIT`` cycles without a step
   * - fence completes, bank drains
     - liveness: from every state, a state without the fence, and one with an empty bank, can be reached

It runs in three configurations. ``pipeline-data`` has no fences and lets the
two ports write different values (local ones, remote zeros), with two queue
entries a port. ``pipeline-fences`` adds fences and writes ones from both
ports, with the landing register alone. ``pipeline-credits`` has four queue
entries a port, reads and whole-line writes only, and no order check.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - Message or channel
     - From, to
     - Notes
   * - request, bank credit
     - crossbar, bank
     - ``BANK_CREDITS`` per port
   * - response
     - bank or home agent, port
     - bank response queue of ``RESPONSES`` per port
   * - SRAM read, SRAM write, data, done
     - write-back controller, SRAM
     - one outstanding SRAM operation
   * - request flit, transmit credit
     - adapter, slice
     - ordered wire of ``WIRE`` places
   * - receive credit, response flit, ``link_up`` fall and rise
     - slice, adapter
     - ordered wire of ``WIRE`` places

Each receiver asserts that the message fits its state. Examples are a response
for a tag that is not outstanding, a credit or a response while the adapter
sees the link down, SRAM data with no write-back waiting, and a credit above
the buffer space. The bank grants whole requests in one step, so a read takes
the WCB bytes over the SRAM at its grant. The home agent completes a fence when
no write of the fence's epoch or older is in a request queue or the WCB, which
it reads in one step, since the report delay is the pipeline model's concern.

A link reset clears the link unit, marks every admitted remote request for a
discarded response, and holds ``link_up`` low until they have all finished. A
core reset also clears the bank and the ports, and the data check then starts
again from the SRAM, since unwritten WCB contents are lost. ``link_up`` rises
only after the adapter has seen it low and both wires are empty. This stands
for a minimum low time of ``link_up`` that is longer than the adapter round
trip (see the findings).

It runs in two profiles. ``messages-bank`` has local and remote traffic of reads,
partial and whole writes and fences, with no resets. ``messages-link`` has
link and core resets at any time, with remote fences and whole-line writes only.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Pipeline model
     - Message model
   * - ports
     - 2
     - 2
   * - lines, bytes per line
     - 1, 2
     - 1, 2
   * - WCB entries
     - 2
     - 2
   * - input queue per port (BL included)
     - 2 (data), 1 (fences), 4 (credits)
     - 1 (bank credit)
   * - outstanding requests per port
     - limited by credits
     - 1 (bank profile), 2 (link profile)
   * - link receive and transmit depth
     - not modelled
     - 1 (bank profile), 2 (link profile)
   * - write-back patience
     - 2
     - 2 requests
   * - starvation bound
     - 4 cycles
     - 2 requests
   * - live epochs
     - one fence at a time, 3 at most
     - one fence per port, 3 at most

Results of ``make model`` at the revision (about 6 minutes in all, with
compiling), with Rumur 2025.02.02 on 4 threads:

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Rules fired
     - Seconds
     - Result
   * - pipeline-data
     - 685,314
     - 6,942,078
     - 170
     - no error
   * - pipeline-fences
     - 95,024
     - 460,112
     - 11
     - no error
   * - pipeline-credits
     - 77,532
     - 1,180,764
     - 39
     - no error
   * - messages-bank
     - 3,006,531
     - 16,191,564
     - 47
     - no error
   * - messages-link
     - 639,403
     - 3,953,786
     - 10
     - no error

Most of the pipeline model's time goes to the liveness check, which takes
about six times as long as the search itself.

Broken variants
---------------

``make model-broken`` at the revision gave the expected error for each variant below.
The message model's count of receive credits to return has room for a stale
flit, because at its old range variants 2 and 5 stopped on a range error in
``rx_returns`` before their own assertion.

.. list-table::
   :header-rows: 1

   * - Configuration and variant
     - Change
     - Error reported
   * - pipeline-data 1
     - no DR-1 block on writes to a line under write-back
     - acknowledged write lost
   * - pipeline-data 2
     - no DR-1 block, and the write compare skips entries under write-back
     - one entry per line
   * - pipeline-data 3
     - no write-back start compare
     - acknowledged write lost
   * - pipeline-fences 4
     - home agent uses the current bus epoch only
     - fence completed early
   * - pipeline-fences 5
     - an entry takes the epoch of the newest write merged
     - fence completed early
   * - pipeline-data 6
     - no SRAM patience
     - write-back starved
   * - pipeline-data 7
     - no start patience (finding 1)
     - write-back starved
   * - pipeline-data 8
     - credit returned when a request lands instead of when it is granted
     - input queue overflow
   * - pipeline-fences 9
     - home agent keeps the bus epochs of this cycle and one before it
     - fence completed early
   * - pipeline-data 10
     - a read's compare skips the write in SA
     - read returned stale data
   * - pipeline-credits 11
     - three credits a port with the four-cycle loop
     - credit loop longer than the queue
   * - messages-bank 1
     - no DR-1 block
     - acknowledged write lost
   * - messages-link 2
     - ``link_up`` rises without waiting for the adapter and the wires (finding 2)
     - transmit credits above buffer space
   * - messages-link 3
     - ``link_up`` rises before the remote requests admitted before the reset have finished
     - remote response without a reservation
   * - messages-bank 4
     - no patience for a needed write-back
     - write-back starved
   * - messages-link 5
     - the adapter keeps its receive credits when ``link_up`` falls
     - receive credits above buffer space
   * - messages-bank 6
     - an entry takes the epoch of the newest write merged
     - fence completed early

Findings
--------

The counterexamples below are given as requests at XQ (pipeline) or as
message steps, so that the testbench can replay them. Line ``L`` is any line
of one bank.

**Finding 1. The write-back start compare can starve a fence.** A write to
the line in SA or being granted holds off the start of that line's
write-back. Writes to ``L`` that keep coming hold off a needed write-back for as long as they last, and a
fence or ``FLUSH`` waiting on it never completes. The SRAM patience rule does not
help, because the write-back has not started. With the landing register, one
port is enough. Trace of variant 7, requests at XQ:

#. edge 1: remote write ``L``, byte 1 (it allocates the first entry at edge 4, which leaves one entry free, so its write-back is needed)
#. edges 3, 5 and 7: remote write ``L``, byte 1
#. edges 2, 4, 6 and 8: no request

From edge 4 on, the start is blocked in every cycle, by the write in SA in one
cycle and by the write being granted in the next, and the model flags the wait
at 5 cycles. The model adopts this rule:
when a needed write-back has been kept from starting for ``WRITEBACK_PATIENCE``
cycles, the arbiter grants no write to its line until it has started. With it,
no needed write-back waits more than ``PATIENCE + 2`` cycles without a step.
For the bench, a fence issued while one port writes ``L`` at every other edge,
and again while both ports write ``L`` in every cycle, must complete.

**Finding 2. ``link_up`` must stay low longer than the adapter round trip.**
If ``link_up`` falls and rises again while a credit that the adapter sent
before it saw the fall is still on the wire, the slice counts that credit after
the rise, on top of the fresh ones. Trace of variant 2 in the link profile:

#. ``link_up`` rises, and the adapter sees it
#. the adapter returns one transmit credit, which is still on the wire
#. ``rst_link_n`` pulses, so ``link_up`` falls, and the adapter sees the fall
#. ``link_up`` rises again, the adapter sees it and returns its two transmit credits
#. the slice receives all three credits after the rise and holds three credits for a two-entry buffer

The same race lets a request flit sent on an old receive credit arrive after
the rise. The model requires that every flit and credit sent before the
adapter saw ``link_up`` low has arrived, and been ignored, before ``link_up``
rises again. The interface needs a minimum low time for ``link_up``, and a
matching maximum delay of the adapter from seeing the fall to its last flit.
For the bench, an adapter that delays its credits by more than the low time of
``link_up`` shows the fault.

The design gave no counterexample with the landing register and SA. Two
traces of the new variants mark the cycles that the bench must hit, with
edges counted at XQ and both requests to one bank.

**Read right behind a missing write (variant 10).** A local write of byte 0 of
``L`` passes XQ at edge 1, and a remote read of ``L`` at edge 2. The write
lands at edge 2, is granted into SA at edge 3 and allocates its entry at edge
4. The read lands at edge 3 and is granted in the cycle in which the write is
in SA, so only the compare against SA finds the entry. At RD (edge 5) it must
return the written byte 0. The bench repeats this with the write and the read
on one port and with a whole-line write.

**Write just ahead of a fence (variant 9).** A remote write of ``L`` passes XQ
at edge 1 with epoch ``E``, and a remote fence at edge 2, so the fence's
epoch is the write's. The write lands in BL at edge 2, the bank reports it at
edge 3 and the top registers that report at edge 4. In the cycle after edge 3
the write is in SA, the report that the home agent sees is still empty, and
the bus has carried no write for two cycles. Only the bus epoch from the cycle
after edge 1 holds the fence. The bench checks that the fence completes only
after the write is in the SRAM, for a fence one, two and three cycles behind
the write, from either port.

Decisions
---------

The models had to fix these points, which the specification must state.

* A WCB entry keeps the oldest epoch of the writes merged into it (variant 5 of
  each model shows what the newest epoch does).
* A whole-line write-back takes the entry data when it starts. A partial one
  takes it at the merge, two edges after its SRAM read, and writes the SRAM at
  the third edge or later. The entry is freed at the SRAM write edge.
* The compare in the arbiter's cycle covers the write in SA as well as the
  entries, and for a write the index registered in SA is used at RD without a
  second compare. A write that misses takes the first free entry that the
  write in SA does not allocate. Without the compare against SA, a read
  granted right behind a missing write of its line misses the new entry and
  returns the SRAM's stale bytes (variant 10).
* A read takes its SRAM data at the SA edge and samples the entry bytes at RD,
  so it sees every write granted before it and none granted after it. The
  write-back never writes the SRAM at the SA edge of a read, so an entry that
  a read has indexed is still valid at its RD edge.
* A write-back's SRAM operation is prepared one edge ahead and goes at the
  first edge with no read granted. The RTL later moved to the eligibility
  claim with the favoured write, described under *Pipeline model*, and the
  model was not changed with it. The patience count restarts after each SRAM
  access of a write-back, so its read and its write each wait at most
  ``WRITEBACK_PATIENCE`` lost edges. A full WCB gives the write-back the SRAM
  at once, by holding reads in the arbiter.
* The start patience of finding 1 is a separate count of cycles in which a
  needed write-back was blocked only by the start compare.
* The model treats BL and the stored entries as one queue whose newest entry
  is in BL. Whether BL's entry moves on at the next edge or only when another
  request lands behind it does not change the order, the heads or the credits.
* XQ takes a credit as it loads a request. The bank pulses a credit from a
  register at the edge after the grant, and XQ counts it at the next edge, so
  a credit used at edge t can be used again at edge t+4. Four entries keep one
  request per cycle flowing, and three leave a port without a credit every
  fourth cycle (variant 11).
* A write on XQ's bus lands in BL at the next edge and is in the bank's report
  one edge later, and the top registers that report again. That is the same
  count of edges as through the old queue and its bypass, so the home agent
  still needs the bus epochs of the current cycle and the two before it, and
  no more. With the current cycle and one before it a fence completes early
  (variant 9), and with the current one alone as well (variant 4).
* The drain epoch lands in a register in the bank, one edge after the home
  agent's register. This only delays write-back starts by a cycle, and the
  starvation bound of 4 cycles still holds.
* While ``link_up`` is low, the slice ignores every flit and credit, and the
  adapter discards its credits and stops sending. A fence waits at its port
  while the oldest live epoch is three behind ``E`` in the model (ten in the
  design).

What the models leave out
-------------------------

The first runs at two lines, two-entry input queues and both ports sending
together did not finish within the limit (the pipeline model passed 46 million
states in 12 minutes), so both models were cut down. With the revision's
pipeline, ``pipeline-fences`` at two queue entries and both ports loading
together had not finished its liveness check at 300 s (4.7 million states), and
at one port an edge it took 283 s. ``pipeline-credits`` at four entries with
the order check took 246 s. We cut both further, to keep ``make model`` near
five minutes. The models leave out:

* a second line, so WCB pressure between lines, the full-WCB priority and the
  choice of the oldest entry are not exercised by the design variant
* ``BANK_QUEUE_DEPTH`` of 4 with partial writes, fences or the order check,
  since only ``pipeline-credits`` has four entries
* stored queue entries in ``pipeline-fences``, which has the landing register
  alone
* a second write-back in flight, since the model starts one at a time
* ``WRITEBACK_PATIENCE`` of 4 (the model uses 2, so the bound of 6 cycles for
  the RTL value is derived, not checked)
* the 64-cycle idle timer, since at two entries the slot rule starts every
  write-back at once
* ECC, poisoning, the response queues and their room check, the XR grant and
  BO, and two-flit requests and responses
* the RTL's SRAM claim by read eligibility and its favoured write (a read
  held for a write that the WCB compare then holds), and the bank's rate
  under mixed reads and writes
* ``FLUSH`` as its own source, fences of both ports in one cycle, and more than
  one outstanding fence in the pipeline model
* the AHB domain, the shadow reload after a reset, the root gates, and the
  window checks
* resets together with local traffic, and the delay of the epoch report in the
  message model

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
most one new request per edge, on either port, and the rest of the edge is
deterministic.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the model holds and does at the edge
   * - XQ
     - one request register per port, sent only with a credit; a write is stamped with ``E`` as it enters
   * - input queue
     - ``QUEUE_DEPTH`` entries per port; the head, or the XQ request when the queue is empty (bypass), is the port's candidate
   * - arbiter
     - round robin over the two candidates; a write is held while its line is under write-back (DR-1), while a blocked needed write-back has waited ``PATIENCE`` cycles to start, or while no entry is free; a read is held while the write-back has SRAM priority
   * - BI
     - the granted request; a write merges or allocates at the next edge
   * - SA
     - a read's SRAM data and its registered hit select
   * - RD
     - the hit entry's bytes are taken over the SRAM bytes and compared with the expected value
   * - WCB
     - ``ENTRIES`` entries with line, data, byte-valid bits and epoch (the oldest epoch merged)
   * - write-back
     - start, SRAM read, RD, merge, SRAM write; a whole-line entry goes straight to the write
   * - credits
     - the bank registers one credit pulse per entry leaving a queue or the bypass, and XQ adds it at the next edge
   * - epoch report
     - the bank registers its oldest held epoch, the top registers it again, and the home agent takes the oldest of it and each port's bus epoch in this cycle and the two before

A write-back starts for an entry that is whole, that is drained by an
outstanding fence, or that leaves at most one entry free. It does not start
while a write to its line sits in BI or is being granted (the start compare). A
started write-back that has lost ``PATIENCE`` SRAM cycles to reads takes the
next one, for its read and again for its write, and so does every write-back
while the WCB is full.

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - one entry per line
     - invariant over the WCB
   * - acknowledged write lost
     - invariant: with no write in BI, the WCB over the SRAM equals the newest granted write of every byte
   * - read returned stale data
     - assertion at RD against the value that the arbiter order gives
   * - fence completed early
     - assertion when the home agent sees the fence passed: no write of its epoch or older is in XQ, a queue, BI or the WCB
   * - input queue overflow, credit above queue depth
     - assertions at the queue and at XQ
   * - write-back starved
     - invariant: a needed or started write-back goes at most ``STALL_LIMIT`` cycles without a step
   * - fence completes, bank drains
     - liveness: from every state, a state without the fence, and one with an empty bank, can be reached

It runs in two configurations. ``pipeline-data`` has no fences and lets the two
ports write different values (local ones, remote zeros). ``pipeline-fences``
adds fences and writes ones from both ports.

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
   * - input queue per port
     - 1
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

Results of ``make model`` (about 5 minutes in all), with Rumur 2025.02.02 on 4 threads:

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Rules fired
     - Seconds
     - Result
   * - pipeline-data
     - 129,432
     - 1,048,440
     - 22
     - no error
   * - pipeline-fences
     - 621,048
     - 4,976,840
     - 129
     - no error
   * - messages-bank
     - 3,006,531
     - 16,191,564
     - 51
     - no error
   * - messages-link
     - 639,403
     - 3,953,786
     - 14
     - no error

Broken variants
---------------

``make model-broken`` gave the expected error for each variant below.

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
     - credit returned when a request is sent instead of when it leaves the queue
     - input queue overflow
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
the line in BI or being granted holds off the start of that line's write-back. Writes to ``L`` that arrive in most cycles from both ports
therefore hold off a needed write-back for as long as they keep coming, and a
fence or ``FLUSH`` waiting on it never completes. The SRAM patience rule does not
help, because the write-back has not started. Trace of variant 7,
one request per cycle at XQ:

#. local read ``L``
#. local write ``L``, byte 0
#. remote write ``L``, whole line
#. remote read ``L``
#. local write ``L``, whole line (the entry is now whole, so its write-back is needed)
#. remote write ``L``, byte 1
#. local write ``L``, whole line
#. remote read ``L``
#. and later: no requests

From cycle 6 on the start is blocked in every cycle by a write in BI or being
granted, and the model flags the wait at 5 cycles. The model adopts this rule:
when a needed write-back has been kept from starting for ``WRITEBACK_PATIENCE``
cycles, the arbiter grants no write to its line until it has started. With it,
no needed write-back waits more than ``PATIENCE + 2`` cycles without a step.
For the bench, a fence issued while both ports write ``L`` in every cycle must
complete.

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

Decisions
---------

The models had to fix these points, which the specification must state.

* A WCB entry keeps the oldest epoch of the writes merged into it (variant 5 of
  each model shows what the newest epoch does).
* A whole-line write-back takes the entry data when it starts. A partial one
  takes it at the merge, two edges after its SRAM read, and writes the SRAM at
  the third edge or later. The entry is freed at the SRAM write edge.
* A read registers its hit select at SA and samples the entry bytes at RD, so it
  sees every write granted before it and none granted after it.
* The patience count restarts after each SRAM access of a write-back, so its
  read and its write each wait at most ``WRITEBACK_PATIENCE`` lost cycles. A
  full WCB gives the write-back the SRAM at once.
* The start patience of finding 1 is a separate count of cycles in which a
  needed write-back was blocked only by the start compare.
* A bank credit is pulsed when an entry leaves the input queue or the bypass,
  and XQ adds it one edge later.
* The home agent needs the bus epochs of the current cycle and the two before
  it. With the current one alone a fence completes early.
* While ``link_up`` is low, the slice ignores every flit and credit, and the
  adapter discards its credits and stops sending. A fence waits at its port
  while the oldest live epoch is three behind ``E`` in the model (ten in the
  design).

What the models leave out
-------------------------

The first runs at two lines, two-entry input queues and both ports sending
together did not finish within the limit (the pipeline model passed 46 million
states in 12 minutes), so both models were cut down. They leave out:

* a second line, so WCB pressure between lines, the full-WCB priority and the
  choice of the oldest entry are not exercised by the design variant
* ``BANK_QUEUE_DEPTH`` of 3, so the credit arithmetic at depth 3 is not checked
  and the same-port order check cannot fail (no second request of a port
  reaches the bank before the first leaves its queue)
* two new requests in one cycle, since the pipeline model offers at most one
* ``WRITEBACK_PATIENCE`` of 4 (the model uses 2, so the bound of 6 cycles for
  the RTL value is derived, not checked)
* the 64-cycle idle timer, since at two entries the slot rule starts every
  write-back at once
* ECC, poisoning, the response queues, the XR grant and BO, and two-flit
  requests and responses
* ``FLUSH`` as its own source, fences of both ports in one cycle, and more than
  one outstanding fence in the pipeline model
* the AHB domain, the shadow reload after a reset, and the window checks
* resets together with local traffic, and the delay of the epoch report in the
  message model

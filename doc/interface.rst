Ceiba-SPM interface
===================

Ceiba-SPM is a 64 KB scratchpad slice with its home agent. It is reached by a
local requester over a valid/ready port, by a remote die over a credit-based
flit link, and by software over AHB-Lite. This note gives everything that is
seen at the ports and registers, so that a testbench can be written from it.
Timing figures are in core cycles of ``clk_core`` unless stated.

Addresses and lines
-------------------

Every address is a 40-bit byte address. A line is 32 bytes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``[4:0]``
     - byte within the line (ignored by the slice, since every request names a whole line and its byte enables)
   * - ``[7:5]``
     - bank
   * - ``[15:8]``
     - line within the bank
   * - ``[39:16]``
     - must equal ``BASE``, or the request gets status ``ERROR`` and no bank access

The slice line index is ``addr[15:5]`` (0 to 2047). Windows are given in slice
line indices. Byte ``k`` of a line is ``wdata[8k+7:8k]`` and is written when
``be[k]`` is 1. Within a line, 64-bit word ``w`` holds bytes ``8w`` to ``8w+7``.

Operations and status
---------------------

.. list-table::
   :header-rows: 1

   * - ``op``
     - Name
     - Response
   * - 0
     - read
     - read data (``rdata``), with status
   * - 1
     - write
     - write acknowledge
   * - 2
     - fence
     - fence completion (the address and byte enables are ignored)
   * - 3
     - reserved
     - status ``ERROR``, no bank access

.. list-table::
   :header-rows: 1

   * - ``status``
     - Name
     - Meaning
   * - 0
     - ``OKAY``
     - no error
   * - 1
     - ``CORRECTED``
     - a read found a single-bit error in at least one word that it returned from the SRAM, and returned corrected data
   * - 2
     - ``UNCORRECTABLE``
     - a read found a double-bit error in a word that it returned from the SRAM; that word's data is undefined
   * - 3
     - ``ERROR``
     - decode error (``BASE`` mismatch), window miss or missing permission (remote only), or reserved op, with no bank access

``rdata`` is zero in every response except a read answered ``OKAY``,
``CORRECTED`` or ``UNCORRECTABLE``.

A read returns, for each byte, the newest write to that byte that was
acknowledged before the read was accepted on the same port, or a write from
the other port if the bank ordered it first. ECC status counts only words of
which at least one byte came from the SRAM. A word wholly supplied by the
write-combining buffer reports ``OKAY`` whatever the SRAM holds. A write with
all byte enables zero is acknowledged and changes nothing.

Every request gets exactly one response with its tag. Responses are returned
in any order, so a requester must keep tags unique among its outstanding
requests. Requests on one port to one line take effect in port order.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_core``
     - in
     - core clock, 1.0 ns
   * - ``clk_link``
     - in
     - link clock, 1.25 ns, asynchronous to the others
   * - ``clk_ahb``
     - in
     - AHB-Lite clock, 4.0 ns, asynchronous to the others
   * - ``rst_core_n``, ``rst_link_n``, ``rst_ahb_n``
     - in
     - active-low resets, one per domain, asynchronous at the pin; each is synchronized in its own domain
   * - ``test_mode``
     - in
     - 1 in the test modes; every clock of the slice then comes from a scan clock
   * - ``scan_en``
     - in
     - 1 in shift mode
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 10 ns scan clocks, rising edges at 0, 2.5, 5.0 and 7.5 ns
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - scan chains; ``N`` and the chain order are in the chain description

The functional clocks run at their nominal periods, at any phase to each
other.

The SRAMs are disabled in both test modes. In capture (``test_mode`` 1,
``scan_en`` 0) every register takes its functional input at the rising edge
of its scan clock. ``u_bank0`` and ``u_bank7`` run on ``scan_clk0`` with the
top, so a local read of a line in either bank is answered as in the
functional mode, 8 cycles of ``scan_clk0`` after its handshake. Its data and
status are undefined, because the SRAM is not read.

A reset must be held low for at least 4 cycles of its own clock. A reset
of one domain alone has the effect given in the table below. In every case the
port behind the reset accepts no transfer while its logic is in reset. Every
port of the slice reaches its reset state within 3 cycles of the domain's
clock after the pin falls. Inside the slice, the banks take the core reset
through two more registers, so a bank's internal state is reset up to 5
cycles of ``clk_core`` after ``rst_core_n`` falls, and leaves reset at the
fifth rising edge after ``rst_core_n`` rises, two edges after the rest of the
core domain. No port shows the difference, because the first local request
is taken at that edge at the earliest and the link waits for ``link_up``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every bank, the crossbar, the home agent and the core side of the link
       unit are cleared, so the contents of the write-combining buffers that
       were not yet written back are lost, and SRAM contents are kept.
       ``local_req_ready`` is low from the reset's arrival until every register
       shadow has been reloaded after it ends and the banks have left reset,
       whichever is later. The first request is therefore taken at the fifth
       rising edge of ``clk_core`` after ``rst_core_n`` rises at the earliest. No response is sent for a
       request that was accepted before the reset, except that response flits
       already in the transmit FIFO may still leave on the link until
       ``link_up`` falls. The writes that they acknowledge can be lost with
       the write-combining buffers. The link unit is reset as a whole.
       ``link_up`` falls by the fourth rising edge of ``clk_link`` after the
       third rising edge of ``clk_core`` after ``rst_core_n`` falls, and no
       flit or credit leaves once it has fallen. It rises, so that receive
       credits are returned, no earlier than ``local_req_ready``. AHB reads
       of core-owned registers return ``ERROR`` while the core is in reset.
   * - ``rst_link_n``
     - The link unit, with both flit FIFOs, credit counters, reservations and
       the flit decoder and encoder, is reset as a whole. ``link_up`` stays low
       until the reset has ended on both sides and every remote request admitted
       before it, fences included, has finished in the core, with its response
       discarded. Local traffic continues undisturbed.
   * - ``rst_ahb_n``
     - The AHB registers return to their reset values. The registers marked
       core keep their values. A write that the reset meets before its data
       phase has ended takes no effect or takes the value that the master
       wrote, never bus data from after the reset began. From the reset's
       arrival in the core, no new local or remote request is admitted until
       every core shadow has been reloaded from the reset values. Requests
       already admitted finish under the old settings.

Local port (east edge, ``clk_core``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``local_req_valid``
     - in
     - 1
     - request valid
   * - ``local_req_ready``
     - out
     - 1
     - request accepted at a rising edge where valid and ready are both 1
   * - ``local_req_op``
     - in
     - 2
     - operation
   * - ``local_req_addr``
     - in
     - 40
     - byte address
   * - ``local_req_wdata``
     - in
     - 256
     - write data
   * - ``local_req_be``
     - in
     - 32
     - byte enables
   * - ``local_req_tag``
     - in
     - 8
     - tag, returned with the response
   * - ``local_rsp_valid``
     - out
     - 1
     - response valid
   * - ``local_rsp_ready``
     - in
     - 1
     - response taken at a rising edge where valid and ready are both 1
   * - ``local_rsp_op``
     - out
     - 2
     - operation of the request answered
   * - ``local_rsp_rdata``
     - out
     - 256
     - read data
   * - ``local_rsp_tag``
     - out
     - 8
     - tag of the request answered
   * - ``local_rsp_status``
     - out
     - 2
     - status

The request fields must be stable while ``local_req_valid`` is 1 and ready is
0. Valid may fall before the request is accepted. The request is then not
taken and gets no response. The outputs of the local port come from
registers, and ``local_req_ready`` is only gated in addition by the
synchronized core reset and the register reload hold. With no bank conflict
and ``local_rsp_ready`` held at 1, the port accepts one request in every cycle.
A read accepted at edge ``k`` into an idle slice is answered with
``local_rsp_valid`` from edge ``k+7``, so its response handshake is at edge
``k+8`` (8 cycles, port to port). A write acknowledge has the same latency.
Both hold exactly also for a bank that has been idle long enough for the
slice to stop its clock, and each such request gets exactly one response.

A read that meets other traffic can take longer. With ``local_rsp_ready``
held at 1, a read accepted at edge ``k`` is answered at edge ``k+8+b+3r``:

- ``b`` is the number of cycles by which its bank grants it late. With no
  other traffic the bank grants it in cycle ``k+2``. Otherwise it is granted
  in the first cycle that is not before ``k+2``, comes after the grant of the
  port's request ahead of it at that bank, and has the read not held and the
  other port not granted. In a stream of one request per cycle to
  one bank, each cycle in which the read or a request ahead of it is held,
  and each grant that the other port takes ahead of it, therefore adds one
  cycle.
- ``r`` is the number of times the response crossbar refuses the read's
  flag. It refuses a flag when it grants another source of the same port in
  that cycle: another bank, a fence completion or an error response. The
  flag comes back three cycles later. The order in which it grants its
  sources, and the case in which a bank's response waits without bound, are
  given in the Ceiba-SPM specification (section *Pipeline and the local read
  budget*).

A bank holds a read in these cases:

- Its write-combining buffer has all four entries valid and a write-back
  access is waiting for the SRAM. A write that the bank has granted but not
  yet placed in the buffer does not count.
- A waiting write-back access has lost 4 SRAM cycles, one for each read
  that the bank granted while it waited. The count starts again after each
  SRAM access of a write-back.
- A write-back access is waiting, the read's port was the last one granted
  at that bank, and the other port's request at the head of its queue there
  is a write. The bank then gives the SRAM cycle to the write-back, and
  grants the write if the buffer's rules allow it.

A write ahead of the read is held while its line is being written back,
while the buffer has no entry for it, and while the next write-back to start
is for its line and either has been put off by writes to that line for 4
cycles or can start while reads are held (see the specification, sections
*Input queues and arbiter* and *Write-combining buffer*). A request of either
kind is held while its port's response queue at that bank is full, which
takes a refused flag or ``local_rsp_ready`` at 0.

For example, a whole-line write to bank 0 at edge 0, followed by reads of
bank 0 at edges 1 to 8, gives the read of edge 8 one hold and a latency of
9 cycles. A read of bank 1 at edge 9 then raises its flag in the same cycle
as the read of edge 8, and the crossbar, which last granted bank 0, grants
bank 1. The read of edge 8 is refused once and takes 12 cycles, and the read
of edge 9 takes 8.

``local_req_ready`` is low while the port cannot pass a request on: for lack
of a bank's input-queue space, while a fifth fence waits for one of the
port's four to be answered, and while an error response waits for its slot
on the response path. A fence counts as outstanding until its completion has
been taken onto the response path. So while ``local_rsp_ready`` is held at 0,
the port keeps accepting only until its response path is full, and no
response is lost, errors and fence completions included.

Link port (west edge, ``clk_link``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``link_rx_valid``
     - in
     - 1
     - a flit from the adapter is on ``link_rx_flit``; one flit per cycle at most
   * - ``link_rx_flit``
     - in
     - 256
     - request flit
   * - ``link_rx_credit``
     - out
     - 1
     - one receive credit returned to the adapter in each cycle where it is 1
   * - ``link_tx_valid``
     - out
     - 1
     - a flit to the adapter is on ``link_tx_flit``
   * - ``link_tx_flit``
     - out
     - 256
     - response flit
   * - ``link_tx_credit``
     - in
     - 1
     - one transmit credit returned by the adapter in each cycle where it is 1
   * - ``link_up``
     - out
     - 1
     - 1 while both sides of the link unit are out of reset and running

There is no ready signal. The adapter may send a flit only while it holds a
receive credit, and the slice sends only while it holds a transmit credit.
Both counts start at zero whenever ``link_up`` is 0. When ``link_up`` rises,
the slice returns 16 receive credits (one per cycle), and the adapter returns
one transmit credit for each entry of its own receive buffer. Afterwards each
side returns one credit for each flit that it has taken out of its buffer.
When ``link_up`` falls, the adapter stops sending, discards the credits that
it holds, and drops every response that it still expects: none of those
will come. Each time ``link_up`` falls it stays low for at least 32
``clk_link`` cycles, and the adapter must deliver every credit and flit that it
has sent within 16 cycles, so that nothing sent before the fall arrives after the
next rise. A flit sent while ``link_up`` is 0, or without a credit, is
dropped. The adapter's receive buffer may hold 1 to 255 flits.

Flits are 256 bits. A request is one header flit, followed by one data flit
for a write. A response is one header flit, followed by one data flit for a
read.

.. list-table:: Request header flit
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - ``op``
   * - ``[9:2]``
     - ``tag``
   * - ``[49:10]``
     - ``addr``
   * - ``[81:50]``
     - ``be``
   * - ``[255:82]``
     - zero (ignored)

.. list-table:: Response header flit
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - ``op`` of the request answered
   * - ``[9:2]``
     - ``tag``
   * - ``[11:10]``
     - ``status``
   * - ``[255:12]``
     - zero

A data flit carries ``wdata`` or ``rdata`` in all 256 bits. Every read
response has its data flit, which is zero when the status is ``ERROR``. The two flits of a
request or a response are consecutive in their direction, though not always in
consecutive cycles.

A remote read or write whose line lies in no window that grants its
permission gets status ``ERROR``, with no bank access. A remote fence needs no
window. A remote request is admitted only when space in the transmit FIFO for
its whole response is reserved. With an equal mix of reads and writes and no
bank conflict, the link delivers a flit in every ``clk_link`` cycle without
waiting for a credit.

Fences and FLUSH
----------------

Every write carries the global epoch ``E`` current when it passes the request
crossbar. A fence takes ``e = E`` and advances ``E`` by one. It completes,
with a fence response of status ``OKAY``, once every write that passed the
crossbar before it on either port has been written to the SRAM. Each port
may have four fences outstanding, and a port's fences complete in order. A
fifth fence on a port waits at the port until one has been answered. Fences of both
ports in one cycle share one ``e``. A write accepted after a fence on the same
port may be written back before the fence completes. ``FLUSH`` is the same
operation started from AHB, without a response port. Both complete within 410
cycles of the cycle in which they take their epoch, under any traffic in
which both ports keep taking their responses, outside the cases listed in the
Ceiba-SPM specification (section *Completion bound*). A port whose responses
are held can hold back a write that the fence waits for. While a write, a fence
or a ``FLUSH`` of an epoch 64 or more behind ``E`` is live, ``E`` does not
advance: a fence waits at its port, and a ``FLUSH`` write sets ``FLUSH[0]`` and
takes its epoch later.

A fence that enters its port's request path at edge ``k`` takes its epoch at
``k+1``, unless a request ahead of it is held in the port or the request
crossbar, the port has four fences outstanding, or ``E`` is held as above. Such a fence is answered as
follows:

- A local fence accepted at edge ``k``, with ``local_rsp_ready`` held at 1, is
  answered by edge ``k+443`` (its epoch at ``k+1``, 410 cycles, up to 27 in
  the response crossbar, and 5 to the handshake).
- A remote fence admitted at edge ``k`` has its response flit written into the
  transmit FIFO by edge ``k+475`` (its epoch at ``k+1``, 410 cycles, up to 58
  in the response crossbar, whose output each remote read response occupies
  for two cycles, and 6 to the FIFO). While the slice holds a transmit credit
  in every ``clk_link`` cycle, the flit leaves with ``link_tx_valid`` by the
  19th rising edge of ``clk_link`` after that write.
- A remote header flit taken at ``clk_link`` edge ``j`` is admitted by the
  fifth rising edge of ``clk_core`` after edge ``j+1`` when the receive FIFO is
  empty, no request waits at the remote port and the transmit FIFO has room
  for the response.

A write-back that has started takes the SRAM ahead of reads once reads have
kept it waiting for 4 cycles, counted as for a read stream under *Local
port*, and the count starts again after each of its SRAM accesses. A write-back that the bank
wants to start (whole line, slot needed, drain or idle) and whose start has been
blocked for 4 cycles by writes to its own line makes the bank grant no further
write to that line until it starts. A write that merges into an entry
leaves the entry with the older of the two epochs.

Epochs are 8 bits and wrap. They are ordered as serial numbers: epoch ``a`` is
older than or equal to ``b`` when ``(b - a) mod 256`` is below 128. The slice
keeps every live epoch less than 68 behind ``E``, so a fence taken at ``E`` = 255
waits for writes of epoch 255 held beside writes of epoch 0.

Write-back of an entry starts when all its bytes are valid, when its slot is
needed, on a fence or ``FLUSH``, and after 64 idle cycles of its bank. So an
idle slice holds no unwritten data 100 cycles after its last write. An entry
whose bytes are all valid waits only for the SRAM cycles that requests and
other write-backs take, so it is in the SRAM once its bank has had no request
for 32 cycles, and a core reset after that keeps it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Local and remote requests to one line in the same cycle
     - The bank's arbiter orders them; the order is free. Each request sees the
       other wholly or not at all. While both ports have requests waiting for
       one bank, the bank takes them from the two ports in turn.
   * - Two writes to one line from one port
     - Applied in port order.
   * - A write to a line whose write-back has started
     - The write waits in the bank until the SRAM write is done, then allocates
       a new entry. Nothing is lost, and a read between them sees both writes.
   * - A read to a line in the write-combining buffer
     - Returns the buffer's bytes over the SRAM's.
   * - A window, ``BASE`` or permission change while remote requests are in flight
     - Requests admitted before the register write starts on AHB are served
       under the old setting, and those admitted after it completes under the
       new. Those admitted in between may see either.
   * - A fence while writes of both ports are in flight
     - Waits for every write that passed the crossbar before it, on both ports.
   * - ``FLUSH`` while a fence is outstanding
     - Both complete, each on its own epoch, in epoch order.
   * - ``ECC_INJECT`` armed while traffic reaches its bank
     - Applied to exactly one SRAM write of that bank, the first after it is
       armed. Which write that is, is free. Later writes, also those in the
       next few cycles, are not touched.

AHB-Lite port (south edge, ``clk_ahb``)
---------------------------------------

The slave takes 32-bit single transfers and undefined-length bursts.
``ahb_hsize`` other than word, an unaligned address or an address with no
register gives a two-cycle ``ERROR`` response. ``hprot`` and ``hmastlock`` are
ignored. Writes to read-only registers are ignored with an ``OKAY`` response, except that an access to a core-owned register ends with ``ERROR`` while the core is in reset.
Only ``haddr[11:0]`` is decoded.
``ahb_hreadyout`` is low while the slave is in reset. It falls at the third
rising edge of ``clk_ahb`` after ``rst_ahb_n`` falls, and rises again at the
third rising edge after ``rst_ahb_n`` rises. The slave takes no address phase
in that time, so no transfer may be started to it with ``ahb_hready`` high
before the third rising edge after ``rst_ahb_n`` rises. A transfer that waits
on its low ``ahb_hreadyout`` is extended by wait states and done. Note that
this differs from the usual AHB-Lite rule of a high ``HREADYOUT`` during
reset, because the slave's reset is synchronous and cannot act before the
first edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hmastlock``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``, ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

Registers
---------

The AHB registers are the master copy of every setting. The core holds a
shadow of each, which is loaded by handshake on every write, and all of them
are loaded again when the core or the AHB domain leaves reset. A write to a
shadowed register completes (``hreadyout`` high) once its shadow is loaded, or
at once while the core is in reset. Registers marked core are owned by the
core and reached by a handshake, which takes several cycles. A read or
write of one of them ends with ``ERROR`` while the core is in reset. An access
to a core-owned register that meets either edge of a core reset may end with
``ERROR`` or complete normally, and a write that ends with ``ERROR`` may or may
not have taken effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5350_4D01
     - constant
   * - 0x004
     - ``BASE``
     - RW
     - 0
     - ``[23:0]`` must equal ``addr[39:16]``
   * - 0x010 + 16i
     - ``WIN_BASE[i]``, i = 0 to 3
     - RW
     - 0
     - ``[10:0]`` first slice line of window i
   * - 0x014 + 16i
     - ``WIN_LIMIT[i]``
     - RW
     - 0
     - ``[10:0]`` last slice line of window i (inclusive)
   * - 0x018 + 16i
     - ``WIN_CTRL[i]``
     - RW
     - 0
     - ``[0]`` read permitted, ``[1]`` write permitted
   * - 0x050
     - ``EPOCH``
     - RO, core
     - 0
     - ``[7:0]`` global epoch ``E``
   * - 0x054
     - ``FLUSH``
     - RW, core
     - 0
     - write 1 to ``[0]`` to start a flush on a new epoch, also while one is outstanding; reads ``[0]`` = flush outstanding, ``[15:8]`` the newest flush's epoch
   * - 0x058
     - ``BANK_EPOCH_LO``
     - RO, core
     - 0
     - epochs of banks 0 to 3, 8 bits each, bank 0 in ``[7:0]``
   * - 0x05C
     - ``BANK_EPOCH_HI``
     - RO, core
     - 0
     - epochs of banks 4 to 7
   * - 0x060
     - ``ECC_CORRECTED``
     - RO, core
     - 0
     - ``[15:0]`` reads answered ``CORRECTED`` and write-backs that corrected a single error, saturating
   * - 0x064
     - ``ECC_UNCORRECTABLE``
     - RO, core
     - 0
     - ``[15:0]`` reads that returned ``UNCORRECTABLE``, saturating
   * - 0x068
     - ``ECC_POISONED``
     - RO, core
     - 0
     - ``[15:0]`` words written with poisoned check bits, saturating
   * - 0x06C
     - ``ECC_POISON_LINE``
     - RO, core
     - 0
     - ``[10:0]`` slice line of the last poisoned write, ``[31]`` set once any was written
   * - 0x070
     - ``ECC_INJECT``
     - RW, core
     - 0
     - ``[7:0]`` check-bit mask, ``[9:8]`` word, ``[12:10]`` bank, ``[31]`` armed; reads ``[31]`` = not yet applied
   * - 0x080
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` core in reset, ``[1]`` link up, ``[2]`` shadow reload in progress

Bits outside the listed fields read as 0 and ignore writes.

Writing ``ECC_INJECT`` with ``[31]`` set arms it. The next SRAM write of the
chosen bank then stores the chosen word's check field XORed with the mask,
and the register clears ``[31]``. One mask bit gives a correctable error on
the next read of that word, two give an uncorrectable one. Writing with
``[31]`` clear disarms it.

The ECC counters count events in every bank. ``ECC_POISONED`` counts a word
of a partial write-back whose old data was uncorrectable. That word is
written with its fresh check bits, bits 0 and 1 inverted, so that it reads
as ``UNCORRECTABLE`` until it is overwritten whole.

Partition ``spm_bank``
----------------------

The partition is placed eight times, as ``u_bank0`` to ``u_bank7``. Every port
is on its south edge. ``P`` below stands for ``local`` and ``remote``: each
partition has both sets. Every functional input is driven from a register at
the top and lands in a register next to its pin with no logic
in between, except for the synchronous reset (an AND with the landed reset)
of the landing flags, the landed drain valid, the landed injection inputs
and the grant copies. Every output comes from a register in the partition through at
most one gate. ``clk``, ``test_mode``, ``scan_en`` and ``scan_in`` are
exempt.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the bank's gated clock from the top's clock root
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from a register of its own at the top, registered again at the pin, so the bank's registers follow it one edge later
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - C
     - scan chains (``C`` is ``BANK_SCAN_CHAINS``)
   * - ``P_req_valid``
     - in
     - 1
     - a request for this bank on P's request bus; besides its landing flag it drives the clock-gate enables of the landing register, within the input budget
   * - ``P_req_op``
     - in
     - 2
     - 0 read, 1 write (fences and errors never reach a bank)
   * - ``P_req_line``
     - in
     - 8
     - line within the bank (``addr[15:8]``)
   * - ``P_req_wdata``
     - in
     - 256
     - write data
   * - ``P_req_be``
     - in
     - 32
     - byte enables
   * - ``P_req_tag``
     - in
     - 8
     - tag
   * - ``P_req_epoch``
     - in
     - 8
     - P's bus epoch, driven every cycle; the write's epoch when a write is valid
   * - ``P_req_credit``
     - out
     - 1
     - one credit returned for P's input queue
   * - ``P_rsp_valid``
     - out
     - 1
     - registered: the bank can drive a response for P two cycles later
   * - ``P_rsp_ready``
     - in
     - 1
     - registered grant at the top, registered again on entry in five copies: the bank drives its response head in the next cycle and pops it at the edge after
   * - ``P_rsp_op``, ``P_rsp_rdata``, ``P_rsp_tag``, ``P_rsp_status``
     - out
     - 2, 256, 8, 2
     - response head, forced to zero unless the bank's registered grant is 1 (AND-OR bus)
   * - ``home_drain_valid``, ``home_drain_epoch``
     - in
     - 1, 8
     - write back every entry of epoch ``home_drain_epoch`` or older (serial order), acted on one edge after the pins
   * - ``home_epoch_valid``, ``home_epoch``
     - out
     - 1, 8
     - oldest epoch, in serial order, of the writes held in the bank (landing registers, stored queue entries, SA, WCB entries until their SRAM write)
   * - ``home_wcb_empty``, ``home_busy``
     - out
     - 1
     - no WCB entry and no write in SA, and any landed request, response, write-back, poison event still to report, injection not yet released, credit or event pulse in flight (never from the pins)
   * - ``home_ecc_corrected``, ``home_ecc_uncorrectable``, ``home_ecc_poisoned``
     - out
     - 1
     - one-cycle event pulses
   * - ``home_poison_line``
     - out
     - 8
     - line of the poisoned write, valid with its pulse
   * - ``home_inject_valid``, ``home_inject_word``, ``home_inject_mask``
     - in
     - 1, 2, 8
     - error injection for this bank
   * - ``home_inject_done``
     - out
     - 1
     - one-cycle pulse when the injection has been applied; the bank applies it once for every rise of ``home_inject_valid``, and the top drops that valid for at least one cycle after each pulse

Request handshake. The top holds one credit counter for each port and bank,
which starts at ``BANK_QUEUE_DEPTH`` after reset. It sends a request only with
a credit, and the bank pulses ``P_req_credit`` once for each entry that leaves
P's input queue into SA. ``BANK_QUEUE_DEPTH`` is 4, the landing register and
three stored entries. The queue does not check for a fifth request, so the
top must never have more than four requests of one port outstanding at a
bank. Requests of one port to one bank are served in order.

Response handshake. ``P_rsp_valid`` high in cycle ``t`` promises a response
head in cycle ``t+2``, provided the top grants it. The top registers at most
one grant per port and cycle, and grants a bank only if its ``P_rsp_valid`` was
high in the cycle before, so ``P_rsp_ready`` is high in cycle ``t+1``. The bank
registers ``P_rsp_ready`` (in five copies) at the edge that ends cycle ``t+1``, drives its head
on the response fields in cycle ``t+2``, and pops it at the edge after. The
fields are zero in every other cycle. A bank computes ``P_rsp_valid`` on the
assumption that its flags of the two cycles before are both granted. Every
path of the handshake therefore runs from a register on one side of the spine
to a register on the other.

Epoch report. A write on P's request bus in cycle ``t`` is in the landing
register from ``t+1`` and in ``home_epoch`` from ``t+2``, which the top
registers again, so the home agent sees a bank's contents two edges late. It
therefore includes each port's bus epochs from the current cycle and the two
cycles before in every bank's epoch (``BUS_HISTORY`` = 3).

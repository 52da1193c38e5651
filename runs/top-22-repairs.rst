top-22: the top rebuilt with the repairs of issue 23
====================================================

Three faults of the top's RTL and one of the sign-off constraints were repaired together
(issue 23), so the slice is laid out again on them. The build cache was empty, and the
partition of bank-14 was built first. The top was then built by make from synthesis on the
merged RTL, with the top's flow at 8 threads (553ab50) and otherwise the flow of top-21.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Repair
     - Test, failing before and passing after
   * - ``FLUSH`` written again and again while the local port held its responses ran ``E``
       128 past a held write, and ``FLUSH[0]`` read 0 after the 130th write
       (``FLUSH`` = 0x0000_8100) with 14 covered writes still in bank 0's input queue
     - The home agent holds ``E`` while any live epoch is 64 or more behind it. Fences wait
       at their port and a ``FLUSH`` write waits as a request (7f35cca)
     - ``flush_held_writes``: before, ``FLUSH reads 00008100 after FLUSH write 130 (EPOCH
       130) while 14 writes that it covers are held``; after, ``EPOCH`` stops at 64 and
       ``FLUSH`` reads 0x0000_3F01 until the writes are in the SRAM
   * - An AHB reset during the address phase of a core-register write made the core take
       bus data from after the reset
     - The slave loads the write data at the first data edge only and raises its request at
       the third, when the reset has reached it (7f35cca)
     - ``ahb_reset_core_write``: before, 18 failures such as ``ECC_INJECT reads 8000121b
       after rst_ahb_n fell 0.00 ns into a write of 0000031a``; after, none. Its sweep over
       the whole data phase also kills mutant 91 (a gate enable stuck open), which survived
       the first version of the case (00ded07)
   * - A core reset cleared ``cack`` and loaded an ``ERROR`` response while the AHB side
       could still sample the old one
     - The bridge keeps ``cack`` and its response through the reset until the AHB side drops
       its request (7f35cca)
     - ``make crossing-check`` (a check bound to the bridge): before, 30 failures such as
       ``register bridge response changed to 00000000, error 1, while the AHB side sees cack
       high``; after, none
   * - Sign-off's shift mode clocked no register behind a clock gate at either level
     - The case values go on the scan flops' ``SE`` pins and the clock muxes' ``test_mode``
       inputs, and both ports stay free (4228a02, e21bd97)
     - Counted in OpenSTA: top shift clocked 1,041 of 14,188 registers before and all after
       (synthesized top with its scan flops, partitions as black boxes); flat with the
       partitions, all 66,860 registers after

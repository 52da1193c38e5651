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

Layout
------

The partition of bank-14 gives the views. The top's stages, at SS in the flow's SDC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS SS / FF (ps)
     - Note
   * - placement (ideal clocks)
     - +13.1 / 0
     - +54.9 / +19.5
     - synthesis 46,813 cells
   * - tree and repair
     - -194.3 / -12,213.1
     - +3.8 / +4.9
     -
   * - global route
     - -228.3 / -46,637.0
     - -28.5 / -38.6
     - 0 overflow, 66,176 cells
   * - routed and extracted
     - -281.9 / -74,478.4
     - -70.3 / -62.9
     - 0 router violations, 220 slew misses

The worst paths at the tree and at global route run from ``local_req_valid`` into the copies
of the local port's head and skid clock gates (10 and 11 levels, -228.3 ps at global route),
then from ``u_bank4``'s read data into XR's slots (-170.0 ps). Top-21 read -141.6 ps at
global route, so the same flow gave a worse top on the new placement. Both classes were
already among the open RTL items.

The ECO repaired hold and slew (setup repair stays out, as in top-21) with 2,264 changes, and
moved 1,991 new hold buffers beside their loads. The first session of its detailed route
stopped after 1,160 s on a pin without an access point, as in top-21::

    eco: u_local_port.out_skid\[117\]$_DFF_P_/SE has no access point, net32636 is routed

The next session ran ``make top-views`` again from the cache (the ECO repeats exactly at 8
threads). Its first route session stopped on the same pin after 1,445 s, and the second routed
in 4,511 s to 0 router violations, since the first iteration after DRT-1231 routes the whole top
again (17,897 violations after its first pass). ``eco.rpt``, at SS and FF in the flow's SDC::

    before (routed.odb)
    slow   setup WNS   -281.9 ps  TNS   -74478.4 ps  hold WNS    -70.3 ps  TNS    -1778.5 ps
    fast   setup WNS     10.6 ps  TNS        0.0 ps  hold WNS    -62.9 ps  TNS   -12193.0 ps
    after the ECO
    slow   setup WNS   -288.8 ps  TNS   -78264.5 ps  hold WNS     11.8 ps  TNS        0.0 ps
    fast   setup WNS      3.7 ps  TNS        0.0 ps  hold WNS     -8.0 ps  TNS      -18.1 ps
    max slew violations 295, max capacitance violations 0, router violations 0, open nets 0

Judging steps
-------------

``make signoff`` on d47ada1 with the views fix of 08a5c8c, with the lanes of the Makefile except ``signoff-spm_bank``
(the partition's database is bank-14's, unchanged, and its SIGNOFF PASS stands). Results of the
own checks on top-22's final database:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``cell-mix``
     - PASS: 68,437 cells, SLVT 0%, hold buffers 4,481 (2.97% of area)
   * - ``idle-power``
     - PASS: slice idle 13.20% of busy (limit 15%), worst partition 4.23%
   * - ``ir-check``
     - PASS: functional 2.578% VDD and 2.619% VSS together (top 2.079% and 2.095%), shift
       0.709% and 0.688%
   * - ``top-check``, ``bank-check``, ``xcheck``, ``scan-entry-check``, ``handoff``
     - PASS
   * - ``scan-describe``
     - FAIL, 56 faults: every partition's chains entered "without a lockup latch on its clock
       pin", since top-21's entry latch branches put the latches on nets of their own. The
       check now traces both clock nets back through buffers to the root gate (08a5c8c), and
       passes: 71 chains of 939 to 947 flops, 69 lockup latches, 0 faults; both damaged
       cases still fail
   * - ``scan-shift``
     - failed behind ``scan-describe``; run again after the fix, its partition part passed with the damaged case failing as it must, and the top's part had not ended when this record was written
   * - ``flat-timing``
     - FAIL: func setup -309.0 ps at SS on 1,787 endpoints (TNS -99,010.5 ps) and -8.7 ps at FF
       on 5; hold -8.0 ps at FF in func (1 endpoint), shift and capture (3). Worst through a
       partition pin: XQ's ``bus_wdata[34]`` into u_bank4's landing register (-255 ps)

Sign-off's ``crossings`` failed in the first run: with ``test_mode`` free at its port in
capture, it reached the root gates' ``SE`` and the partitions' ``test_mode`` as an unlisted
asynchronous input. It is listed as static for the length of a test (08a5c8c), and
``signoff run --only crossings`` then passed 17 of 17 items.

Sign-off of top-22 (``make signoff-ceiba_spm``, in the same ``make signoff`` run), as far as it
had reached when this record was written: 16 groups passed, among them bench, gatesim, equiv,
mutants, coverage, structure, rtl, LVS, placement, grid, macros, parasitics and corners.
Open::

    slack       setup/func/SS -286.7 ps, 1,530 of 35,771 endpoints, 76.82 ns in all,
                local_req_valid to u_local_port.u_in_head_gate.u_icg_copy33/ENA
                setup/func/TT -106.3 ps (20 endpoints), setup/func/FF -0.6 ps (1)
                output_setup/func/SS -48.9 ps, cfg_hold to local_req_ready
                hold/func/FF -8.0 ps (1), hold/shift/FF and hold/capture/FF -8.0 ps (3),
                u_local_port.req_wdata[139] to u_local_xq.bus_wdata[95]/SI
    electrical  slew 219 pins over at SS (194 TT, 272 FF) in func and shift, worst
                u_link_unit.u_tx_fifo.g_entry[13].u_gate.u_icg_copy47/SE 470.7 ps (320)

Clocks, routing, antenna, DRC, power and IR had not ended.

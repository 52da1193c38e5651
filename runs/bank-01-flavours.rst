bank-01: cell flavours for synthesis
====================================

The first synthesis of the bank used the settings that the ASAP7 closing notes give for about
1 GHz at this size: an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, the speed ABC script and
``ASAP7_USE_VT = LVT RVT SLVT``. ABC maps for delay and takes the fastest flavour it is offered,
so it put more than a third of the cells in SLVT. The specification allows 25% SLVT, and SLVT
leaks about 40 times RVT at SS and 100 C, which counts against the idle power target.

We synthesized the same RTL (the bank's first commit) three times, changing only the flavour
list. Counts are cell instances in ``1_2_yosys.v``, SRAMs included.

.. list-table::
   :header-rows: 1

   * - ``ASAP7_USE_VT``
     - Cells
     - SLVT
     - LVT
     - RVT
   * - LVT RVT SLVT
     - 32,050
     - 11,452 (36%)
     - 7,682
     - 12,911
   * - LVT RVT
     - 32,058
     - 0
     - 16,126
     - 15,927
   * - RVT LVT
     - 32,072
     - 0
     - 9,421
     - 22,646

We chose ``RVT LVT``. The flops, ties and clock buffers then come in RVT (the first flavour),
and only the logic that ABC needs for speed is LVT. The later placement (bank-02) met 1 GHz at
SS with this choice, so SLVT stays out of the bank for now. Repair can only swap between the
flavours that are loaded, so it adds no SLVT either.

Not checked here: idle and full-load power, which need the bench's workload activity.

top-01: first synthesis of the top level
========================================

The first synthesis of ``ceiba_spm`` ran on the complete top RTL with ``spm_bank`` as a black box,
``ASAP7_USE_VT = RVT LVT`` (the bank's choice in bank-01), an empty ``ADDER_MAP_FILE`` and the ABC
speed script at 1,000 ps (``make top-synth``).

Two problems had to be cleared before the netlist could be read:

- The slang front end checks the body of a black box. With only the top's RTL it stopped on
  ``unknown module 'fakeram_256x64'`` inside the partition, so the partition's RTL and the SRAM
  simulation models are read as well.
- slang writes the partition's local parameters (``CANDIDATES``, ``N``, ``word``) on each
  ``spm_bank`` instance as overrides, and OpenSTA stopped with ``STA-0171 ... syntax error``.
  ``flow/ceiba_spm/drop_block_parameters.py`` removes the list, which overrides nothing.

Result
------

From ``synth_stat.txt``::

    42608 6.26E+03 cells
    12735  3713.53   DFFHQNx1_ASAP7_75t_R
        8        -   spm_bank

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 42,600
   * - Buffers and ties
     - 2,719
   * - Logic cells (the sign-off size count)
     - 39,881
   * - Registers
     - 12,735
   * - Clock gates
     - 61
   * - LVT cells
     - 2,977 (7%)
   * - Cell area
     - 6,260 um2

The plan estimated 16,000 cells of top logic and the review (DR-18) 20,000. The netlist has 2.6
times the plan. The registers explain most of it:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_link_unit`` (two 16 x 256 flit FIFOs)
     - 8,565
   * - ``u_local_port`` (LI and LO skid registers)
     - 1,162
   * - ``u_local_xr``, ``u_remote_xr``
     - 558 each
   * - ``u_home_agent``
     - 416
   * - ``u_remote_port``
     - 402
   * - ``u_regs``
     - 393
   * - ``u_local_xq``, ``u_remote_xq``
     - 332, 340
   * - clock root and reset synchronizers
     - 8

The flit FIFOs alone hold 8,192 registers with their 16-to-1 read multiplexers, which the 16,000
estimate did not count. The locked limit (32,000 cells, synthesized netlist at most 1.5 times
that) is met with 39,881 logic cells.

Consequences
------------

- Scan: at the 12 top chains that the package gives (``TOP_SCAN_CHAINS``), each top chain holds
  1,061 or 1,062 registers, over the 1,000 limit. The partition's 6,185 registers make its eight
  chains 773 long, and every chain of the slice must lie within 5% of the longest. Sixteen top
  chains (795 or 796 registers) or seventeen (749 or 750) meet both rules.
- Clock root: synthesis merged the test multiplexers of partitions that share a scan phase, so
  ``u_bank0`` and ``u_bank7`` hang on the top's own ``clk_core_top`` mux and the pairs 1 and 6,
  2 and 5, 3 and 4 share one mux each. The multiplexers are mapped to ``AO21x1`` gates. The
  eight trunks therefore do not carry the same cells, which the clock tree pass has to balance.

Not checked here: timing, which needs placement (top-02).

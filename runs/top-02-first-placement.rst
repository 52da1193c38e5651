top-02: first floorplan, grid, scan and placement of the top level
==================================================================

This run took the top from the synthesized netlist of top-01 through ``make top-floorplan
top-pdn top-bumps top-scan top-place``, with the partition's views of its first placement
(``build/spm_bank/views``, seven scan chains). Clocks are ideal, since the clock tree comes in a
later pass.

Floorplan
---------

The die follows from the partition's abstract, 151.632 x 102.060 um, which is larger than the
plan's 133 x 89 um.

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

The column pitch is rounded down to the 0.432 um grid (a common multiple of the site and of the
M3 and M5 pitches), which leaves channels of 11.664 um. The first version rounded up and gave
12.096 um, over the 12 um limit. Pins sit in four groups: the flit port on the west edge and the
local port on the east edge along the spine, AHB-Lite with ``clk_core``, ``clk_ahb`` and their
resets on the south edge at the middle channel, and the test pins on the north edge there.

Power grid and bumps
--------------------

M7 straps (0.544 um at 10.8 um) run over the whole die and land on the partitions' M6 pins, with
an M8 and M9 mesh of 1.6 um straps that alternate VDD and VSS every 4 um. Both nets pass
``check_power_grid``. ``flow/ceiba_spm/bumps.tcl`` sets 13 x 5 bumps on the 50 um checkerboard
and feeds each through three points on each M9 strap of its net under its 16 um pad, which gives
198 VDD and 192 VSS source points in ``signoff/ceiba_spm.bumps.toml``.

Scan
----

The stage converted 12,735 registers (8,115 on ``clk_core``, 4,419 on ``clk_link``, 201 on
``clk_ahb``) into 15 top chains of 849, with 13 lockup latches where a chain passes between the
three trees. Each chain begins and ends on a core register. On the partition's stale eight-chain
LEF the stage stopped with ``u_bank0/scan_in[0] reaches no scan port``, as intended.

Placement
---------

The first two attempts failed and shaped the script:

- With placement regions for the link unit, the local port and the centre units, global
  placement diverged (``GPL-0307 RePlAce divergence detected``, and in a second try ``GPL-0998``
  with a revert to an overflow of 0.194), and legalization then ran for more than eight minutes
  without finishing. Only the centre units keep a region now.
- Legalization stopped with ``DPL-0036 Detailed placement failed`` on 134 repair buffers
  (``wire47028``, ``load_slew47087`` and others) that repair had put over a partition, up to
  51 um from a row. ``detailed_placement -max_displacement {150 60}`` places them, the farthest
  62 um from where repair put it.
- ``repair_timing -setup`` with ideal clocks faced 1,477 failing endpoints (WNS -496 ps,
  TNS -380 ns) and had not finished its first pass after 17 minutes, so setup repair moves to
  the clock tree stage.

Result
------

The placed top has 56,168 standard cells (taps aside), of which 16,274 are buffers, and 9,219 um2
of cell area. From ``build/ceiba_spm/reports/place.rpt``, with ideal clocks and estimated
parasitics::

    slow   setup WNS   -490.0 ps  TNS  -372929.9 ps  hold WNS     53.2 ps
    fast   setup WNS     89.5 ps  TNS        0.0 ps  hold WNS     20.7 ps

.. list-table::
   :header-rows: 1

   * - Clock (slow corner)
     - Worst setup slack (ps)
     - Endpoint
   * - ``clk_core``
     - -490.0
     - ``u_local_xr.rsp_tag[0]``
   * - ``clk_link``
     - -154.7
     - ``u_link_unit.u_rx_fifo.wr_free[4]``
   * - ``clk_ahb``
     - +1,071.0
     - ``u_regs.u_ahb_slave.ahb_hrdata[17]``
   * - ``scan_clk0`` to ``scan_clk3``
     - +1,402.1 or more
     - partition inputs

1,468 endpoints fail at the slow corner. The long paths, from ``place_paths.rpt`` (levels count
every cell on the data path, buffers included):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - Start
     - End
   * - -490.0
     - 17
     - ``u_local_xr.grant[4]``
     - ``u_local_xr.rsp_tag[0]``
   * - -479.7
     - 28
     - ``u_remote_xq.bus_epoch[7]``
     - ``u_home_agent.bus_oldest_q[2]``
   * - -474.3
     - 11
     - ``u_remote_xr.grant[3]``
     - ``u_remote_xr.rsp_rdata[248]``
   * - -154.7
     - 17
     - ``link_rx_valid``
     - ``u_link_unit.u_rx_fifo.wr_free[4]``

The response path dominates. The grant register at the spine centre drives ``local_rsp_ready`` of
``u_bank4`` about 300 um away (456 ps with its repeaters), the partition's own arc from
``local_rsp_ready`` to ``local_rsp_tag`` takes 303 ps, and the OR of the eight buses and the XR
selection bring it to 1,426 ps against 936 ps. This is the round trip that the review's DR-10 fix
leaves in one cycle, and repeaters alone cannot close it. The home agent's bank epoch minimum is
28 levels deep, with both ends inside the centre region. The flit port's credit count takes 17
levels behind a 500 ps input budget.

The centre region holds XQ, XR, the home agent and the register block between x = 277 and 397 um
(die centre 337 um). The link unit lies west of x = 266 um (centroid 133 um) and the local port
between 401 and 527 um.

Not done or not checked here: setup repair, hold repair and the clock tree; congestion (no global
route was run, so the spine estimate of 79% of its tracks is still open); IR drop.

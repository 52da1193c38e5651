top-04: supply pins of late cells, and a stronger top grid
==========================================================

The IR run power-01 found 58,044 supply pins on no net in the placed top of top-02: every scan
flop, lockup latch and repair buffer was made after the grid stage, and nothing ran
``global_connect`` again. ``analyze_power_grid`` leaves such instances out without a warning,
so that top drew 181 mW where its instances had been given 197 mW. The scan and placement stages
now run ``global_connect``, and the placement stage stops if any supply pin is still open. On
the placed database of top-03, which predates the fix, the check stops as it should::

    Error: q11.tcl, 8 57586 supply pins are on no net

The same run measured the top's functional VDD drop on a connected copy at 2.25% (14.2 mV at
1.25 times the workload's power), exactly at the top's share. The grid was strengthened where
it was cheap:

.. list-table::
   :header-rows: 1

   * - Item
     - top-02 and top-03
     - top-04
   * - M7 straps, width and pitch of one net
     - 0.544 um, 10.8 um
     - 0.544 um, 5.4 um
   * - M8 and M9 straps, width
     - 1.6 um
     - 2.0 um (the layers' widest)
   * - Source points per M9 strap under a pad
     - 3
     - 5
   * - Source points, VDD and VSS
     - 198, 192
     - 330, 320

The top was synthesized again on the current RTL (13,125 registers: the flit inputs are now
registered at the west edge, and the home agent's epoch readback takes two stages) and rebuilt
from the floorplan (``make top-place``). The 15 top chains hold 875 registers each, against
833 or 834 in a partition chain, so the shortest chain of the slice lies 4.8% below the longest.

Result
------

From ``build/ceiba_spm/reports/place.rpt``, with ideal clocks::

    slow   setup WNS   -523.7 ps  TNS  -361320.0 ps  hold WNS     21.6 ps
    fast   setup WNS     95.7 ps  TNS        0.0 ps  hold WNS      5.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03
     - top-04
   * - Slow setup WNS, ``clk_core`` (ps)
     - -457.2
     - -523.7
   * - Slow setup WNS, ``clk_link`` (ps)
     - -81.1
     - +194.5
   * - Failing endpoints (slow)
     - 1,515
     - 1,390
   * - Open supply pins
     - 57,586
     - 0
   * - Placed cells
     - 55,884
     - 57,493
   * - Cell area (um2)
     - 9,205
     - 9,464

Registering the flit inputs closed the link clock. The worst paths are still the response round
trip through the XR grant (``u_local_xr.grant[4]`` to ``u_local_xr.rsp_tag[1]``, 16 levels,
-523.7 ps), and a new one from the register bridge into the home agent's read data
(``u_regs.u_bridge.creg_valid`` to ``u_home_agent.creg_rdata``, 11 levels, -509.3 ps).

Not checked: the drop with the stronger grid. The IR check of power-01 reads activity from a
simulation of the placed netlist it was given, and refuses the rebuilt database until that
simulation runs again (``make ir-check``). The clock tree, setup and hold repair are still to
come.

Runs
====

Each flow run that decided something has a row here and a record beside this file. Slack is
given in ps at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with the 5% derates
and the clock uncertainty, and with ideal clocks until a clock tree is built. Hold is not
repaired before the tree, so its column only shows the starting point. Overflow and DRC count
are the global and detailed router's, once a run gets that far. Cell area leaves out the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `bank-01-flavours <bank-01-flavours.rst>`_
     - spm_bank
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,320
   * - `bank-02-first-placement <bank-02-first-placement.rst>`_
     - spm_bank
     - placement
     - +0.1
     - 0
     - +2.9 (FF)
     - n/a
     - n/a
     - 5,040
   * - `bank-03-check-fault <bank-03-check-fault.rst>`_
     - spm_bank
     - floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bank-04-setup-margin <bank-04-setup-margin.rst>`_
     - spm_bank
     - placement
     - +15.1
     - 0
     - +2.9 (FF)
     - n/a
     - n/a
     - 5,041
   * - `top-01-first-synthesis <top-01-first-synthesis.rst>`_
     - ceiba_spm
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,260
   * - `bank-05-seven-chains <bank-05-seven-chains.rst>`_
     - spm_bank
     - placement
     - +5.8
     - 0
     - +1.5 (FF)
     - n/a
     - n/a
     - 5,050
   * - `bank-06-four-entries <bank-06-four-entries.rst>`_
     - spm_bank
     - placement
     - +24.4
     - 0
     - +3.3 (FF)
     - n/a
     - n/a
     - 4,651
   * - `scan-01-shift <scan-01-shift.rst>`_
     - spm_bank, ceiba_spm
     - scan description and shift simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `scan-02-entry-latches <scan-02-entry-latches.rst>`_
     - ceiba_spm
     - clock tree and repair
     - -491.5
     - -83,692
     - -67.2 (SS)
     - n/a
     - n/a
     - 10,083
   * - `top-02-first-placement <top-02-first-placement.rst>`_
     - ceiba_spm
     - placement
     - -490.0
     - -372,930
     - +20.7 (FF)
     - n/a
     - n/a
     - 9,219
   * - `bank-07-clock-tree <bank-07-clock-tree.rst>`_
     - spm_bank
     - global route
     - +8.3
     - 0
     - +4.9 (FF)
     - 0
     - n/a
     - 4,919
   * - `power-01-cell-mix <power-01-cell-mix.rst>`_
     - both
     - placement (bank also global route)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,456 and 9,219
   * - `power-01-idle-power <power-01-idle-power.rst>`_
     - both
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,456 and 9,219
   * - `power-01-ir-drop <power-01-ir-drop.rst>`_
     - both
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,456 and 9,219
   * - `top-03-synchronizer-pairs <top-03-synchronizer-pairs.rst>`_
     - ceiba_spm
     - placement
     - -457.2
     - -363,993
     - +20.7 (FF)
     - n/a
     - n/a
     - 9,205
   * - `top-04-supply-pins-and-grid <top-04-supply-pins-and-grid.rst>`_
     - ceiba_spm
     - placement
     - -523.7
     - -361,320
     - +5.8 (FF)
     - n/a
     - n/a
     - 9,464
   * - `bank-08-route <bank-08-route.rst>`_
     - spm_bank
     - GDS
     - +5.9 (global route)
     - 0
     - +4.6 (FF, global route)
     - 0
     - 0
     - 4,922
   * - `bank-09-signoff <bank-09-signoff.rst>`_
     - spm_bank
     - sign-off
     - +17.5
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 4,922
   * - `own-checks-01 <own-checks-01.rst>`_
     - both
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `flat-01-partition-and-trial-top <flat-01-partition-and-trial-top.rst>`_
     - spm_bank
     - flat timing
     - +17.4
     - 0
     - +0.9 (FF)
     - n/a
     - n/a
     - n/a
   * - `top-05-xr-two-ahead <top-05-xr-two-ahead.rst>`_
     - ceiba_spm
     - placement (trial partition views)
     - -261.7
     - -26,693
     - +6.5 (FF)
     - n/a
     - n/a
     - 9,749
   * - `top-06-merged-placement <top-06-merged-placement.rst>`_
     - spm_bank
     - detailed route (WNS at global route)
     - -33.4
     - -14,036
     - +5.0 (FF)
     - 0
     - 0
     - 4,750
   * - `top-06-merged-placement <top-06-merged-placement.rst>`_
     - ceiba_spm
     - placement (routed partition views)
     - -202.2
     - -11,750
     - +7.7 (FF)
     - n/a
     - n/a
     - 9,404
   * - `top-07-clock-tree <top-07-clock-tree.rst>`_
     - ceiba_spm
     - global route (stopped on overflow)
     - -417.8
     - -204,466
     - -574.0 (SS, scan inputs)
     - 669,360 (placed probe)
     - n/a
     - 9,848
   * - `top-08-centre-region <top-08-centre-region.rst>`_
     - ceiba_spm
     - placement, merged RTL, no centre region (probe)
     - -215.3
     - n/a
     - n/a
     - 5,481 (placed probe)
     - n/a
     - n/a
   * - `top-08-centre-region <top-08-centre-region.rst>`_
     - ceiba_spm
     - placement, new RTL on early views, XQ alone in the region
     - -256.5
     - -10,483
     - +15.4 (FF)
     - 428 (placed probe)
     - n/a
     - n/a
   * - `bank-10-signoff <bank-10-signoff.rst>`_
     - spm_bank
     - sign-off (SIGNOFF PASS)
     - +7.7
     - 0
     - +4.3
     - 0
     - 0
     - 5,278
   * - `top-08-centre-region <top-08-centre-region.rst>`_
     - ceiba_spm
     - clock tree and repair, partition views of bank-10, 80 um XQ region
     - -490.6
     - -22,712
     - -7.8 (SS)
     - 200 (global route stage)
     - n/a
     - 10,145
   * - `top-09-first-route <top-09-first-route.rst>`_
     - ceiba_spm
     - detailed route, first iteration (not finished)
     - -519.3 (global route estimate)
     - -76,499
     - -106.2 (SS)
     - 200
     - 22,323 (first iteration)
     - 10,145
   * - `top-10-rtl-after-freeze <top-10-rtl-after-freeze.rst>`_
     - ceiba_spm
     - placement (a51af7b)
     - +9.7
     - 0
     - +47.7 (SS)
     - n/a
     - n/a
     - 9,714
   * - `top-10-rtl-after-freeze <top-10-rtl-after-freeze.rst>`_
     - ceiba_spm
     - clock tree and repair (a51af7b)
     - -304.8
     - -154,454
     - -357.9 (SS)
     - n/a
     - n/a
     - 10,359
   * - `top-11-credit-top-signoff <top-11-credit-top-signoff.rst>`_
     - ceiba_spm
     - detailed route, GDS, full sign-off (3c91adf)
     - -482.1 (sign-off)
     - n/a
     - -133.9 (SS, test modes)
     - 200
     - 0
     - n/a
   * - `top-12-route-not-converging <top-12-route-not-converging.rst>`_
     - ceiba_spm
     - detailed route, stopped (a51af7b)
     - n/a
     - n/a
     - n/a
     - 1,063
     - 1,201 (tenth iteration, stopped)
     - n/a
   * - `top-13-clean-rebuild <top-13-clean-rebuild.rst>`_ (partition)
     - spm_bank
     - sign-off, rebuilt from a clean build folder (a381031)
     - +7.7
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 5,278
   * - `top-13-clean-rebuild <top-13-clean-rebuild.rst>`_ (trial)
     - ceiba_spm
     - global route, early partition views (a381031)
     - -242.3 (after tree)
     - -59,300.5
     - -86.7 (SS)
     - 844
     - n/a
     - 10,796
   * - `top-13-clean-rebuild <top-13-clean-rebuild.rst>`_
     - ceiba_spm
     - global route (1ece357)
     - -175.6
     - -53,630.6
     - -162.2 (FF)
     - 525
     - n/a
     - 10,696
   * - `top-13-clean-rebuild <top-13-clean-rebuild.rst>`_
     - ceiba_spm
     - detailed route, fill and GDS (1ece357)
     - n/a
     - n/a
     - n/a
     - 525
     - 2
     - 10,696
   * - `top-14-top-signoff-and-flat-timing <top-14-top-signoff-and-flat-timing.rst>`_
     - ceiba_spm
     - full sign-off of the routed top of 1ece357 (SIGNOFF FAIL)
     - -168.3
     - -56,580
     - -226.5 (SS, test modes)
     - 525
     - 2
     - 10,696
   * - `top-14-top-signoff-and-flat-timing <top-14-top-signoff-and-flat-timing.rst>`_ (trial)
     - ceiba_spm
     - global route: views with wires, trunks fixed, channel floorplan (not in the flow)
     - -253.2
     - -52,535.8
     - -36.6 (FF)
     - 362
     - n/a
     - 10,621
   * - `top-14-top-signoff-and-flat-timing <top-14-top-signoff-and-flat-timing.rst>`_ (second trial)
     - ceiba_spm
     - global route: as the trial, with port buffers and electrical repair (not in the flow)
     - -275.2
     - -48,019.7
     - -35.1 (FF)
     - 422
     - n/a
     - 10,765
   * - `top-14-top-signoff-and-flat-timing <top-14-top-signoff-and-flat-timing.rst>`_ (rebuild)
     - ceiba_spm
     - global route, rebuilt by make with the fixes (b385057)
     - -241.6
     - -34,539.4
     - -32.0 (SS)
     - 362
     - n/a
     - 10,715 (after the tree)
   * - `top-15-spine-congestion <top-15-spine-congestion.rst>`_ (final trial)
     - ceiba_spm
     - global route: XQ's bus registers at their pins, no centre region, middle channel rows only beside its pins (RTL before revision 1)
     - -247.9
     - -67,257
     - -133.0 (SS)
     - 0
     - n/a
     - n/a
   * - `power-02-sram-grid <power-02-sram-grid.rst>`_
     - spm_bank
     - detailed route, rebuilt from the power grid with edge straps and SRAM macro grids (RTL before revision 1)
     - +64.3 (extracted)
     - n/a
     - -15.2 (report without the SPEF read back)
     - 0
     - 0
     - n/a
   * - `bank-11-revision-1 <bank-11-revision-1.rst>`_
     - spm_bank
     - detailed route, RTL of revision 1, grid before power-02 (32eefba)
     - -11.4 (global route)
     - -685.9 (global route)
     - +9.6 (FF, global route)
     - 0
     - 0
     - 5,410 (global route)
   * - `bank-11-revision-1 <bank-11-revision-1.rst>`_ (grid of power-02)
     - spm_bank
     - ECO after detailed route (6752430)
     - -89.8 (-15.3 before the ECO)
     - -8,673.5
     - +9.4 (FF)
     - 0
     - 0
     - n/a
   * - `bank-12-eco-access-point <bank-12-eco-access-point.rst>`_
     - spm_bank
     - ECO after detailed route (c4e547b, ECO retry of c85ff26)
     - -1.3 (-2.2 before the ECO)
     - -1.3
     - +8.7 (FF)
     - 0
     - 27 (0 before the ECO)
     - 5,410.9
   * - `top-16-revision-1-top <top-16-revision-1-top.rst>`_
     - ceiba_spm
     - global route, RTL of revision 1, placement of top-15, on the views of bank-11's first build
     - -218.6 (+10.8 placed, -61.1 after the tree)
     - -55,737.9
     - -116.7 (FF)
     - 0
     - n/a
     - 10,586 (after the tree)
   * - `bank-13-revision-1-signoff <bank-13-revision-1-signoff.rst>`_
     - spm_bank
     - SIGNOFF FAIL (62332b4, clock slew, 1.5 ps output miss), then the ECO's clock buffer step (599b50d) and SIGNOFF PASS (03f433c)
     - +13.4 (sign-off; -1.5 before the fix)
     - 0
     - +10.0 (FF; +8.7 before)
     - 0
     - 0 (27 before)
     - 5,410.1
   * - `top-17-local-port-and-entry-latches <top-17-local-port-and-entry-latches.rst>`_
     - ceiba_spm
     - tree, trials of LI held at its pins (5bfb794) and of the entry latches' hold (62332b4)
     - -362.3 (after the tree, LI held)
     - -24,800.5
     - +4.7 (FF) after the SDC change, -126.5 before
     - 159 (LI held)
     - n/a
     - n/a
   * - `top-18-revision-1-by-make <top-18-revision-1-by-make.rst>`_
     - ceiba_spm
     - global route by ``make`` (62332b4 to 599b50d), detailed route stopped by the memory limit
     - -199.1 (+12.0 placed, -79.8 after the tree)
     - -66,603.1
     - -71.3 (FF), +4.7 after the tree
     - 0
     - n/a
     - 10,770.7
   * - `top-19-revision-1-routed <top-19-revision-1-routed.rst>`_
     - ceiba_spm
     - detailed route of top-18's global route (ef3fc01), extracted; ECO stopped without a database (2,487 violations, ODB-0370); two trials at global route
     - -233.2 (extracted, before the ECO)
     - -137,365.4
     - -119.8 (FF)
     - 0
     - 0
     - n/a
   * - `top-20-register-trees <top-20-register-trees.rst>`_
     - ceiba_spm
     - own register trees balanced on a global route, by ``make`` on 712d63e to the ECO, fill, GDS and views; ECO left 417 router violations; trials tree1 to tree3 and trial-clock-m6
     - -332.7 (after the ECO; -166.1 at global route, -195.3 routed)
     - -18,622.6
     - -18.9 (FF)
     - 0
     - 417
     - 10,942.3
   * - `power-03-revision-1 <power-03-revision-1.rst>`_
     - both
     - static IR and idle power on bank-13's final and top-18's global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `power-04-routed-top <power-04-routed-top.rst>`_
     - both
     - static IR, idle power and cell mix on bank-13's final and top-19's routed databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.0 <release-1.0.rst>`_
     - both
     - ``make signoff`` at b6f49d1 (top of 712d63e); top SIGNOFF OPEN, partition SIGNOFF PASS
     - -333.3
     - -18,780
     - -18.9
     - 0
     - 1
     - 10,942
   * - `top-21-closure-4 <top-21-closure-4.rst>`_
     - ceiba_spm
     - final (trial build, sign-off groups with ``--only``)
     - -152.9
     - -40,440
     - -31.2
     - 0
     - 0
     - n/a
   * - `bank-14-rebuild-and-test-modes <bank-14-rebuild-and-test-modes.rst>`_
     - spm_bank
     - sign-off, with every register clocked in shift and capture
     - +13.4
     - 0
     - +10.0
     - 0
     - 0
     - 5,410
   * - `top-22-repairs <top-22-repairs.rst>`_
     - ceiba_spm
     - final database and views by make; own checks, flat timing and sign-off's groups
     - -288.8 (after the ECO)
     - -78,265
     - -8.0 (FF)
     - 0
     - 0
     - 10,987 (final)
   * - `top-23-li-lo-buffers <top-23-li-lo-buffers.rst>`_
     - ceiba_spm
     - global route (trial, merged in top-24)
     - -130.4
     - -16,547
     - -23.3
     - 0
     - n/a
     - 10,999 (global route)
   * - `top-24-closure-rtl <top-24-closure-rtl.rst>`_
     - ceiba_spm
     - global route stopped on overflow (87e197b); six attempts stopped earlier
     - -75.4 (after the tree)
     - -2,393
     - +4.5 (FF, after the tree)
     - 559
     - n/a
     - n/a
   * - `top-25-pins-and-tree <top-25-pins-and-tree.rst>`_
     - ceiba_spm
     - final database by make (8bce379, RTL of 87e197b); sign-off's groups by ``--only``
     - -177.9 (after the ECO)
     - -51,441
     - -8.6 (FF, after the ECO)
     - 0
     - 0
     - 11,754 (ECO)
   * - top-26 (in `top-25-pins-and-tree <top-25-pins-and-tree.rst>`_)
     - ceiba_spm
     - global route (trial, not merged)
     - -199.1
     - -35,060
     - -48.7
     - 0
     - n/a
     - n/a
   * - top-27 (in `top-25-pins-and-tree <top-25-pins-and-tree.rst>`_)
     - ceiba_spm
     - detailed route by make (merged in 5481b73); figures of the extracted routed database
     - -171.8
     - -19,214
     - -80.0 (SS, before the ECO)
     - 0
     - 0
     - 10,932 (global route)

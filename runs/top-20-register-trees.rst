top-20: the top's register trees built by the tree stage
=========================================================

top-19 found that the platform's tree builder had put the last level of the core register tree
in one channel (x = 335 to 340 um) and that the top's registers were clocked from 738.4 ps to
965.8 ps at SS on the routed top. This record replaces that tree. All figures are at SS in ps,
from the stages' own reports (``cts_clock.rpt``, ``grt_clock.rpt``, ``grt.rpt``,
``grt_paths.rpt``) unless a probe is named.

The tree stage
--------------

``flow/ceiba_spm/cts.tcl`` now builds each domain's register tree itself (2abcc6d). The sinks
on the root net (gate copies and group buffers) are halved at their median along the longer
side of their box, seven times for the core and link trees and once for the AHB tree, so every
leaf drives about eight sinks (10.6 in the core tree) and every path has the same number of
levels. A leaf sits at its sinks' centre; each buffer above sits on the path between its
children where a linear model (19.5 ps a stage, 0.42 ps/um) gives both sides the same delay,
with BUFx4 pads on the early side where no point balances them. Wires over 60 um get BUFx12f
repeaters. The stage then runs a global route with the global route stage's settings and does
all of its balancing on it, with incremental updates after each change: a leaf trim (pads ahead
of each leaf earlier than the tree's 90th percentile by a pad's delay or more, two rounds), then
the trunk, core and domain balance as before.

Trials
------

Each trial took top-18's placement (old RTL) or this commit's placement and ran the tree stage
by hand into a trial folder, then ``make`` to global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - tree
     - core registers at global route (1st pct / median / 95th / max)
     - setup WNS / TNS at global route
     - hold WNS SS / FF
   * - top-18 (``make``, ef3fc01)
     - platform H-tree
     - 756.3 / 794.5 / 910.0 / 953.2
     - -187.1 / -90,330.8
     - -91.4 / -110.5
   * - tree1 (top-18's placement)
     - model 14 ps a stage, quadratic wire; balance on placement estimates
     - 765.0 / 832.1 / 873.8 / 890.0
     - -193.9 / -42,529.6
     - -71.7 / -89.6
   * - tree2 (top-18's placement)
     - buffers midway between children; stopped in the trim
     - leaves 582.8 to 764.1 in the balance session
     - not run
     - not run
   * - tree3 (top-18's placement)
     - the committed tree stage
     - 764.2 / 791.9 / 811.9 / 837.6
     - -122.7 / -27,065.2
     - -50.7 / -81.2
   * - this commit (``make``, 712d63e, with trial-xr-select's RTL)
     - the committed tree stage
     - 780.1 / 808.2 / 864.4 / 877.8
     - -166.1 / -34,130.5
     - -82.4 / -92.3

tree1 balanced on placement estimates, where its leaves read 668.7 to 737.6 ps; at global
route they read 719.5 to 825.9 ps. Its 207 um edge from the top buffer to the left half, with
three repeaters, took 158 ps on estimates and 213 ps at global route, against 80 ps in the
model, and the trunks read 526.4 to 586.2 ps at the partitions' pins. Hence the model was
refitted to tree1's edges at global route and the balance moved onto a global route.
tree2 placed each buffer midway between its children and read its core leaves at 582.8 to
764.1 ps in the balance session: a half of sparse sinks hangs on longer wires than a half of
dense ones, so the midway rule was dropped. Its trim also showed that a pad (a BUFx4 ahead of a
BUFx12f) adds 32.6 ps, not the 15 ps first assumed, and overshot.

In tree3's balance session the trimmed core leaves read 658.7 to 698.6 ps and the trunks
537.4 to 563.7 ps (60 ps apart in tree1).

The trial branch ``trial-xr-select`` (XR's slot selects registered a cycle ahead, the remote
port's space check split by size) was merged as 712d63e: on it, sign-off's function groups
passed (lock, design 14/14, bench 21/21, mutants 2/2, ``build/signoff/ceiba_spm.func-xr``).

What the balance session does not see
--------------------------------------

On this commit the balance session read the core registers at 786.0 / 807.1 / 848.9 /
861.3 ps and the link registers at a median of 813.0 ps; the global route stage then read the
link registers at 853.3 ps and the core tree's right half later than in the balance. A probe
of the worst setup path at global route (``u_remote_port.header_sent`` into a gate of
``u_remote_xr``'s slot 0, -166.1 ps) shows its launch leaf at 859.4 ps behind the right half
(``clk_core_tree1``, 76.4 ps for a 51 um edge and two repeaters at 67.5 and 54.6 ps in the spine's
centre), against 706.3 ps for the latest leaf in the balance session, while its capture leaf in
the left half is at 696.0 ps. The tree's wires in the spine's centre take longer once the
repair's cells are placed and routed around them.

Route and ECO on 712d63e
------------------------

``make top-route`` on this commit's global route converged in 2,122 s (seven iterations:
24,833, 3,282, 2,157, 72, 9, 9, 0 violations). ``make top-eco`` then read, on the extracted
route (``reports/eco.rpt``)::

    before (routed.odb)
    slow   setup WNS   -195.3 ps  TNS   -63214.3 ps  hold WNS   -114.9 ps  TNS   -13606.9 ps
    fast   setup WNS     98.4 ps  TNS        0.0 ps  hold WNS   -104.2 ps  TNS   -17334.5 ps
    after the ECO
    slow   setup WNS   -332.7 ps  TNS   -18622.6 ps  hold WNS     -3.7 ps  TNS       -3.7 ps
    fast   setup WNS     84.9 ps  TNS        0.0 ps  hold WNS   -18.9 ps  TNS      -85.4 ps
    max slew violations 382, router violations 417, open nets 0

top-19's routed top had read -233.2 ps (TNS -137,365.4 ps) and -119.8 ps of hold at FF (TNS
-59,400.1 ps) before its ECO. Hold repair needed 2,487 buffers here (9,528 in top-19). The
ECO's router met DRT-1231 on ``u_local_port.in_skid[150]/SE``, released its net and routed
again from the start; both attempts and both leftover rounds (300 nets each, now past the
dont_touch drivers) ended at 415 to 417 violations, so the whole ECO route took 4,627 s. The
violations left are 284 shorts and 100 end-of-line keep-outs, 218 of them on M2, 355 of them
at x = 100 to 200 um in the spine's left end, on nets the ECO added (``net37522``,
``net37476``, ...) and the partitions' response columns.

Setup after the ECO is worse in WNS and better in TNS. Its worst path (-332.7 ps) enters at the
input port ``local_req_wdata[85]`` and reaches ``u_local_port.in_skid[129]`` through five
hold buffers (BUFx2) that drive the port's long wire, 20.4 fF on the last of them
(201.7 ps): hold repair put its buffers on an input path whose hold is set by the port's
minimum input delay, ahead of the long wire and not beside the register, and sized them for
hold alone.

A trial with the tree's nets on M6 and M7
-----------------------------------------

The branch ``trial-clock-m6`` (3592303) confines the non-leaf clock nets to M6 and M7 in every
stage and estimates clock wires on M6. Built from this commit's placement into a trial folder,
its balance session and its global route stage agree (core register median 791.8 against
785.4 ps, link 809.6 against 807.6 ps), and global route read -138.7 ps (TNS -26,052.7 ps),
hold -51.7 ps at SS and -81.8 ps at FF, against -166.1, -34,130.5, -82.4 and -92.3 ps here.
Its detailed route converged in 2,070 s (0 violations). Its ECO read -190.7 ps (TNS
-57,245.1 ps) and -98.8 / -82.1 ps of hold before repair, inserted 2,530 hold buffers and
reached 6,040 router violations in its first leftover round; it was stopped there for time
and wrote no database. The branch is not merged.

Open after this record
----------------------

- Hold repair on input-port paths must keep setup (a setup margin for hold repair, or the
  hold buffers at the register), and the ECO's route must end clean: 417 violations stay.
- The M6/M7 clock layers are the better tree at global route; judge them through an ECO
  that routes clean.
- The remaining setup classes at global route: the remote XQ bus into ``u_bank3`` and
  ``u_bank7``, the local XQ bus into ``u_bank4``, XR's rdata from ``u_bank4``, the link FIFO's
  read pointer into the remote port, and the local port's input paths.

Sign-off groups and flat timing on the final top
------------------------------------------------

``signoff run signoff/ceiba_spm.toml --only routing,parasitics,corners,slack,clocks,electrical -j 4
--out build/signoff/ceiba_spm.timing`` on the final database of 712d63e (the open-item text in
its report is the pending list of that time, written for top-19)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 319 pins over; worst scan_entry_4_6/CLK 0.6827 ns (at most 0.32)
    OPEN  slack        31 of 45 items passed
            fail setup/func/SS: -0.33334 ns (at least 0), local_req_wdata[85] to
                 u_local_port.in_skid[129]$_DFF_P_/D; 575 of 35786 endpoints miss, by 18.78 ns in all
            fail hold/func/FF: -0.018945 ns (at least 0), u_remote_port.req_line[6]$_DFF_P_/QN to
                 u_remote_xq.bus_line[6]$_DFF_P_/D; 11 of 35711 endpoints miss
            fail pulse_width/func/SS: -0.18627 ns (at least 0), scan_entry_4_6/CLK; 21 of 14257 endpoints miss
    PASS  corners      14 of 14 items passed

``make flat-timing`` on the same database and the partition's final netlist and SPEF
(``build/flat-timing/ceiba_spm_report.txt``)::

    mode     corner     setup         TNS failing      hold         TNS failing
    func     slow      -371.7    -32613.8     969       3.1         0.0       0
    func     fast         0.0         0.0       0     -18.9       -97.0      16
    shift    slow      1419.2         0.0       0      25.3         0.0       0
    shift    fast      1953.7         0.0       0      -5.1        -5.1       1
    capture  slow      1419.2         0.0       0      -1.4        -1.4       1
    capture  fast      1953.7         0.0       0     -18.9       -66.9      10
    flat timing ceiba_spm: FAIL

Flat, setup at SS reads 38.4 ps worse than through the partition's views. The entry latches
of ``u_bank4`` get their clock from their partition's root gate over a wire that the tree stage
does not buffer, and their 683 ps slew also fails their minimum pulse width.

The same run's clocks group, which ended after the others::

    OPEN  clocks       33 of 39 items passed
            fail port_skew/func/SS/clk_core: 0.25259 ns (at most 0.05), scan_entry_1_4/CLK at 0.5742,
                 mean 0.8268; 70 of 986 port registers over
            fail slew/func/TT: 625.7 ps (at most 60), scan_entry_4_6/CLK; 56 of 14257 pins over

Its routing group had not ended when this record was written, and drc, lvs and the other
groups were not run on this database.

``make ir-check`` on both levels' final databases (the top's of 712d63e) passes::

    functional VDD together  2.483% of at most 3.00% PASS   (spm_bank 0.498%, ceiba_spm 1.984%)
    functional VSS together  2.429% of at most 3.00% PASS   (spm_bank 0.524%, ceiba_spm 1.905%)
    shift      VDD together  0.666% of at most 3.00% PASS
    shift      VSS together  0.631% of at most 3.00% PASS

The drop maps in ``runs/ir_spm_bank.png`` and ``runs/ir_ceiba_spm.png`` are from this run.

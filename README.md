# Ceiba-SPM

Ceiba-SPM is the 64 KB scratchpad slice and home agent of a multi-die AI
accelerator, built from SystemVerilog RTL towards GDS in ASAP7 at 1.0 GHz. Eight
bank partitions (`spm_bank`, each with four 256x64 SRAMs and one 256x32 SRAM
holding SEC-DED check bits) sit under the top level (`ceiba_spm`), which holds
the local port, the die-to-die flit port, a 2x8 crossbar, the home agent with
its epochs and fences, and an AHB-Lite register slave. The design has full
scan with four staggered shift phases.

![spm_bank layout](runs/spm_bank.png)

**The partition is signed off; the top is not.**

- **Partition** (`spm_bank`, bank-14): `make signoff-spm_bank` gives SIGNOFF
  PASS with 28 checks on the RTL of HEAD: +13.4 ps of setup at SS and
  +10.0 ps of hold at FF in func, shift and capture, with every register
  clocked in the test modes.
- **Top** (`ceiba_spm`, top-25): built by make from synthesis to its final
  database on the RTL of 87e197b with the flow of 8bce379. Global route has no
  overflow and the ECO leaves no router violation; after the ECO the flow's
  timing reads setup -177.9 ps at SS (TNS -51.4 ns), hold -2.9 ps at SS and
  -8.6 ps at FF, and 140 slew misses. Sign-off's results on it are in the
  table below and in `runs/top-25-pins-and-tree.rst`. The top is not signed
  off: setup misses.
- **Flow at HEAD** (5481b73) adds top-27's changes to top-25's flow: the
  scan stage's rough placement, on which the chains are ordered, holds the
  cells that placement holds; LI's four write-data select copies are held at
  their mux; and the tree stage's repair keeps every net to 24 pins. Built by
  make in a worktree from top-25's synthesis and floorplan to a routed top
  with 0 violations, it read setup -171.8 ps at SS with TNS -19.2 ns and 43
  slew misses on its extracted routed database (top-25: -178.5 ps, -49.4 ns,
  168). Its ECO was stopped by hand before its second detailed route
  ended, and it has no sign-off run; `make` at HEAD rebuilds the top from its scan stage.
- The top's layout (top-25, `make top-picture`):

  ![ceiba_spm layout](runs/ceiba_spm.png)

Release 1.0 is commit b6f49d1: the partition of bank-13 (SIGNOFF PASS) and
the top of 712d63e (top-20, SIGNOFF OPEN: setup -333.3 ps at SS, hold
-18.9 ps at FF, clock and slew limits broken by the scan entry latches, one
short at the west edge). One `make signoff` from a clean checkout of b6f49d1
ran every build step, both levels' full sign-off and every own check
(runs/release-1.0): 26 steps passed and 2 failed.

Since release 1.0, with a run record for each in `runs/`:

- Three faults of the top's RTL are repaired, each with a bench case that
  fails before the repair (top-22): the home agent holds `E` while a live
  epoch is 64 or more behind it, the AHB slave acts on write data only once a
  reset during the transfer has reached it, and the register bridge keeps its
  response through a core reset. Sign-off's shift and capture modes clock
  every register at both levels: the case values sit on the scan flops' `SE`
  pins and the clock muxes, and `scan_en` and `test_mode` stay free at their
  ports, since the kit's clock gate passes no rising edge in the timer while
  its test enable is held at 1.
- The top's RTL is changed for closure (top-24): LI, LO and the remote port's
  request stage are buffers of two entries whose clock gates take no far
  ready, LO's read pointer and LI's write-data select are kept in four copies,
  the link FIFOs' read mux takes a registered one-hot select in four copies,
  and the top has 16 scan chains (72 in all). Sign-off's function groups
  (lock, design, bench 21 of 21, coverage, mutants) pass on this RTL
  (87e197b).
- The top's flow (top-25, 8bce379): the local port's 610 pins are spread
  evenly over the 90 um spine edge; the tree stage fixes its tree and group
  buffers, which setup repair had swapped to a faster Vt (top-22's 100.5 ps of
  port skew); and the tree stage's repair buffers every wire over 100 um.

Figures in the table below are release 1.0's unless a row names a later run.

## Targets and results

Each figure names the run record in `runs/` that made it. Figures from placed
databases use estimated wires and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, every register clocked in shift and capture; run again on bank-14's database with the RTL of 87e197b (16 top chains in the shared package): SIGNOFF PASS, 28 checks, +13.4 ps setup at SS, +10.0 ps hold at FF | bank-14 (`make signoff-spm_bank`) |
| Sign-off, top | SIGNOFF PASS | top-25, sign-off's groups by `--only`: not signed off. Open: slack, electrical, crossings (the test_mode entry matches nothing); not ended when this state was committed: clocks, routing, IR. Passed: lock, size, design, structure, equiv, placement, grid, rtl, power, gatesim, parasitics, corners, DRC, LVS, macros; antenna and frozen not applicable; bench, coverage and mutants pass on this RTL (87e197b, `--only`). Release 1.0: SIGNOFF OPEN, not signed off | top-25, release-1.0 (`make signoff` at b6f49d1) |
| Core clock, setup at SS, partition | 1.0 ns | +13.4 ps at sign-off | bank-14 |
| Core clock, setup at SS, top | 1.0 ns | top-25: -177.9 ps at sign-off on 1,033 endpoints (TNS -51.24 ns); -141.4 ps at global route; HEAD's flow (top-27): -171.8 ps (TNS -19.21 ns) routed and extracted, not signed off; top-22: -286.7 ps at sign-off; release 1.0: -333.3 ps | top-25, top-27, top-22, release-1.0 |
| Hold, partition | 8 ps uncertainty | +10.0 ps at sign-off (FF, each of func, shift and capture, every register clocked) | bank-14 |
| Hold, top | 8 ps uncertainty | top-25 at sign-off, every register clocked: -9.2 ps at FF in func, -8.0 ps at FF in shift and capture, one or two endpoints each, all at `scan_in[25]` into a partition's scan entry latch; met at SS in func; top-22: -8.0 ps at FF | top-25, top-22 |
| Local read latency | at most 8 cycles | 8 | bench `+test=workload` |
| Local requests accepted, conflict-free | 100% | 100% | bench `+test=workload` |
| Flits accepted, equal read/write mix | 100% | 100% | bench `+test=workload` |
| Hold buffers, share of cell area | under 10% | partition 4.20%, top 4.81% (7,759 buffers, top-25), final databases (`make cell-mix`) | bank-14, top-25 |
| SLVT share of cells, each level | at most 25% | 0% at both levels (RVT and LVT only), final databases (`make cell-mix`) | bank-14, top-25 |
| Idle standard-cell power | at most 15% of full load | 4.22% worst partition, 12.98% slice (final databases) | release-1.0 (`make idle-power`) |
| Static IR at 1.25x, functional | 3% per rail | 2.48% VDD, 2.43% VSS: partition 0.50% and 0.52%, top 1.98% and 1.91%, on both levels' final databases (712d63e); drop maps in `runs/ir_*.png` | release-1.0 (`make ir-check`), top-20 |
| Static IR at 1.25x, scan shift | 3% per rail | 0.67% VDD, 0.63% VSS (final databases, 712d63e) | release-1.0 (`make ir-check`) |
| Scan chains | at most 1,000 flops, within 5% | top-25: 72 chains of 896 to 940 flops (0.953), 66,968 flops, 69 lockup latches, 0 faults, read from both levels' final databases; `make scan-shift` passes through every chain, and the damaged cases of both checks fail | top-25 (`make scan-describe scan-shift`) |
| Partition outline | 1.5:1 at 54% | 151.200 x 102.060 um, 1.481:1 (15,431 um2 against the goal of 16,000) | bank-11 |
| Channels between partitions | at most 12 um | 11.664 um, die 672.192 x 305.100 um (205,086 um2 against the goal of 211,000) | top-16 |
| Partition cells | 31,000 (planned, corrected to the first synthesis) | 31,539 at synthesis (revision 1) | bank-13 |
| Top cells | 49,000 (planned, corrected to the first synthesis) | 49,864 at synthesis (revision 1) | top-16 |
| Mutants caught | 26 of 30, 14 of 20 in control | mutants check passes at both levels; three survivors listed in `signoff/pending`, each with its reason | release-1.0 |
| Line and branch coverage | 90% | partition 100% of lines (403) and of branches (173), top 100% of lines (1,096) and 99.5% of branches (429 of 431) | release-1.0 (top sign-off), and `make test` at both levels |
| Global route overflow | 0 | partition 0 (bank-14), top 0 (top-25 and top-27) | bank-14, top-25 |
| Router violations | 0 | partition 0 (bank-14); top 0 after the ECO (top-25) | bank-14, top-25 |

Open items stand in `signoff/pending`, one row each with its figure (sign-off
accepts one list of open items, so the bench's rows are kept there too). The
design review table in `doc/design_review.rst` names the test or run that
covers each finding.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command, which is the project's only sign-off), OpenROAD and its flow scripts
(`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout
and the ASAP7 kit. Debian's `python3-pytest` runs the reference model's tests,
and Debian's `rumur` runs the protocol models (`make model`, outside CI).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the register crossing check (`make crossing-check`, the bench with a check bound to the register bridge), the partition's flow through global placement with its floorplan and scan check, and `signoff run --early` at both levels (70 to 95 minutes, most of it the mutants and the partition flow) |
| `make bench` | `signoff run --only design,bench` on the slice testbench |
| `make bank-place`, `make top-place` | the flow of one level up to placement, one database per stage under `build/` |
| `make bank-cts`, `make bank-grt`, `make bank-route`, `make bank-eco`, `make bank-final`, `make bank-views` | the partition's clock tree, global and detailed route, the ECO on the routed database, fill and GDS, and its views (LEF, and Liberty, SPEF and mean register clock arrival at slow, fast and typical, one corner per session, the Liberty timed on the extracted SPEF) |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final`, `make top-views` | the same stages of the top, with the partitions as macros (global route stops on any overflow, so the detailed router starts only from a clean global route) |
| `make signoff` | every level rebuilt to GDS where its inputs changed, `signoff run` in full at both levels, then every own check below and flat timing, the judging steps in five lanes side by side, with a tally in `build/make-signoff` (2 h 19 min on built databases in release-1.0; outside CI) |
| `make handoff` | both levels' hand-off views in `build/handoff/` with a SHA-256 manifest |
| `make flat-timing` | the top with the eight partition copies, every mode at SS and FF, in sta, and the worst functional paths through partition pins timed again with the partition's Liberty model |
| `make bank-check`, `make top-check` | the floorplan and scan target check of each level |
| `make model` | the Murphi models of the bank pipeline and the slice messages |
| `make xcheck` | the four-state power-up simulation in Icarus |
| `make scan-describe scan-shift` | the chain and phase description and the shift simulation of every chain |
| `make scan-entry-check` | the proof, on the partition's final netlist, that each `scan_in` pin reaches only scan inputs held off by `scan_en`, which the top's functional false path into those pins rests on |
| `make cell-mix idle-power ir-check` | the SLVT and hold-buffer shares, idle power and static IR, with the worst instance of each level, workload and rail and each level's functional drop map |
| `make ir-pictures` | the drop maps of the last `ir-check` copied to `runs/ir_spm_bank.png` and `runs/ir_ceiba_spm.png` |

`build/` may be a link to a cache folder. The stages of both levels are
rebuilt when the content of their inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `common/` (package and wrappers), `bank/`, `top/` |
| `sim/` | simulation models of the SRAM macros |
| `tb/`, `tests/` | the slice testbench, the four-state check, and the reference model's tests |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the own Tcl stages of each level |
| `scripts/`, `scan/`, `power/` | the project's own checks, and the generated chain descriptions |
| `signoff/`, `designs/` | the sign-off configuration of each level and its design description |
| `doc/` | the specification, interface, integration notes, protocol models and design review |
| `runs/` | the table of runs and a record of each run that decided something |

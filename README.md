# Ceiba-SPM

Ceiba-SPM is the 64 KB scratchpad slice and home agent of a multi-die AI
accelerator, built from SystemVerilog RTL towards GDS in ASAP7 at 1.0 GHz. Eight
bank partitions (`spm_bank`, each with four 256x64 SRAMs and one 256x32 SRAM
holding SEC-DED check bits) sit under the top level (`ceiba_spm`), which holds
the local port, the die-to-die flit port, a 2x8 crossbar, the home agent with
its epochs and fences, and an AHB-Lite register slave. The design has full
scan with four staggered shift phases.

![spm_bank layout](runs/spm_bank.png)

**Status: not signed off at either level on the current RTL.** The RTL was
revised after freeze (revision 1 of the specification) because the top of
top-14 missed setup by 241.6 ps at global route on every path that crosses
the spine. Every partition input now lands in a register at its pin, the
arbiter works from registered heads into SA (BI is gone, the local read stays
exactly 8 cycles), the input queues hold four requests, the core reset reaches
each partition through a register of its own, and XR takes one merged
response bus. Two faults found while reviewing the revised specification are
fixed in the RTL (a bank served read-write mixes at two thirds of its rate,
and XR could refuse a waiting response forever). The slice bench passes all
its runs, mutants and coverage pass at both levels with five survivors listed,
and CI passed in a clean clone with an empty HOME at 7b88b4c (7 steps, 0 failed).

The partition of revision 1 routes clean (bank-11), with a new power grid over
the SRAMs that takes its static drop from 1.28% to 0.58% (power-02). Its last
build missed the response outputs' budget by 15.3 ps after routing, and the
new ECO stage made that worse (-89.8 ps); the budget and the ECO are changed
and the partition is being rebuilt. The last SIGNOFF PASS of the partition,
bank-10, is on the RTL before the revision.

The top of revision 1 places at +10.8 ps at SS with ideal clocks on the
routed partition's views (top-16), against -29.3 ps before, and reads -61.1 ps
after its tree and repair (-209.7 ps before), where only the local port's
valid input into LI's clock gates misses. Its global route has 0 overflow
(362 before), but setup falls to -218.6 ps on XQ's bus into the partitions
at the far ends of the spine, so it has not been routed or signed off. The last full `signoff run` of the
top (top-14, SIGNOFF FAIL with 23 checks passed) is on the RTL before the
revision.

The top's stages now rebuild on their inputs' content, as the partition's do,
and an ECO stage runs on each level's routed database before fill. `make
signoff` has not run from a clean checkout in one go.

## Targets and results

Each figure names the run record in `runs/` that made it. Figures from placed
databases use estimated wires and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **not run on the RTL of revision 1**; SIGNOFF PASS, 27 checks, on the RTL before it | bank-10 |
| Sign-off, top | SIGNOFF PASS | **not run on the RTL of revision 1**; SIGNOFF FAIL, 23 checks passed, on the routed 1ece357 top before it | top-14 |
| Core clock, setup at SS, partition | 1.0 ns | -15.3 ps after routing and -89.8 ps after the ECO on the RTL of revision 1 (flow SDC, response outputs); +7.7 ps at sign-off before the revision | bank-11, bank-10 |
| Core clock, setup at SS, top | 1.0 ns | +10.8 ps placed with ideal clocks, -61.1 ps after the tree and repair, -218.6 ps at global route on the routed partition's views (revision 1); -168.3 ps at sign-off and -315.6 ps in flat timing on the routed 1ece357 top before it | top-16, top-14 |
| Hold, partition | 8 ps uncertainty | +9.4 ps (FF) after the ECO on the RTL of revision 1 (flow SDC); +4.3 ps at sign-off before it | bank-11, bank-10 |
| Hold, top | 8 ps uncertainty | -226.5 ps at sign-off on the routed 1ece357 top (SS, test modes, entry latches), -108.8 ps in flat timing (FF); +0.7 ps at FF after the tree's repair and -35.1 ps at global route on the second trial; -26.7 ps (SS, one entry latch) after the tree's repair in the rebuild by `make` | top-14 |
| Local read latency | at most 8 cycles | 8 | bench `+test=workload` |
| Local requests accepted, conflict-free | 100% | 100% | bench `+test=workload` |
| Flits accepted, equal read/write mix | 100% | 100% | bench `+test=workload` |
| Hold buffers, share of cell area | under 10% | partition 3.49% (final), top 4.77% on the routed 1ece357 top (`make cell-mix`), 3.72% after the tree on the second trial | bank-10, top-13, top-14 |
| SLVT share of cells, each level | at most 25% | 0% at both levels (RVT and LVT only) | `make cell-mix` on bank-10's final and top-08's tree databases |
| Idle standard-cell power | at most 15% of full load | 3.69% worst partition, 13.25% slice (routed 1ece357 top; 10.15% on the 3c91adf top) | `make idle-power` on top-13 and top-11 |
| Static IR at 1.25x, functional | 3% per rail | 3.21% VDD, 3.07% VSS on the routed 1ece357 top, partition 1.28% and 1.34% of that: **not met**; the partition's new grid drops 0.578% and 0.551% (top not measured with it) | `make ir-check`, top-14; power-02 |
| Static IR at 1.25x, scan shift | 3% per rail | 0.70% VDD, 0.70% VSS | `make ir-check` on bank-10 and the routed 1ece357 top, top-14 |
| Scan chains | at most 1,000 flops, within 5% | 71 chains of 924 to 940 flops (0.983), 68 lockup latches; `make scan-shift` passes through every chain | `make scan-describe scan-shift` on the 1ece357 top, top-14 |
| Partition outline | 1.5:1 at 54% | 151.200 x 102.060 um, 1.481:1 (15,431 um2 against the goal of 16,000) | bank-11 |
| Channels between partitions | at most 12 um | 11.664 um, die 672.192 x 305.100 um (205,086 um2 against the goal of 211,000) | top-16 |
| Partition cells | 31,000 (planned, corrected to the first synthesis) | 31,544 at synthesis (revision 1) | bank-11 |
| Top cells | 49,000 (planned, corrected to the first synthesis) | 49,864 at synthesis (revision 1) | top-16 |
| Mutants caught | 26 of 30, 14 of 20 in control | mutants check passes at both levels on the RTL of revision 1, five survivors listed in `signoff/pending` (two without a killing test) | `signoff run --only mutants,coverage` at f24dc18 |
| Line and branch coverage | 90% | 99.8% and 99.3% (top) | `signoff run --only lock,design,bench,coverage` at 5166dcc |
| Global route overflow | 0 | partition 0 and top 0 on the RTL of revision 1 (top 362 before the placement of top-15) | bank-11, top-15, top-16 |
| Router violations | 0 | partition 0; top 2 at 1ece357 (one net across a partition, also the one LVS short) | bank-10, top-13, top-14 |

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
| `make test` | the CI set: the reference model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through global placement with its floorplan and scan check, and `signoff run --early` at both levels (70 to 95 minutes, most of it the mutants and the partition flow) |
| `make bench` | `signoff run --only design,bench` on the slice testbench |
| `make bank-place`, `make top-place` | the flow of one level up to placement, one database per stage under `build/` |
| `make bank-cts`, `make bank-grt`, `make bank-route`, `make bank-eco`, `make bank-final`, `make bank-views` | the partition's clock tree, global and detailed route, the ECO on the routed database, fill and GDS, and its views (LEF, and Liberty, SPEF and mean register clock arrival at slow, fast and typical, one corner per session, the Liberty timed on the extracted SPEF) |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final`, `make top-views` | the same stages of the top, with the partitions as macros (global route stops on any overflow, so the detailed router starts only from a clean global route) |
| `make signoff` | every level rebuilt to GDS, `signoff run` in full at both levels, then every own check below and flat timing, with a tally in `build/make-signoff` (hours; outside CI) |
| `make handoff` | both levels' hand-off views in `build/handoff/` with a SHA-256 manifest |
| `make flat-timing` | the top with the eight partition copies, every mode at SS and FF, in sta |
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

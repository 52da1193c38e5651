# Ceiba-SPM

Ceiba-SPM is the 64 KB scratchpad slice and home agent of a multi-die AI
accelerator, built from SystemVerilog RTL towards GDS in ASAP7 at 1.0 GHz. Eight
bank partitions (`spm_bank`, each with four 256x64 SRAMs and one 256x32 SRAM
holding SEC-DED check bits) sit under the top level (`ceiba_spm`), which holds
the local port, the die-to-die flit port, a 2x8 crossbar, the home agent with
its epochs and fences, and an AHB-Lite register slave. The design has full
scan with four staggered shift phases.

![spm_bank layout](runs/spm_bank.png)

**Status: the partition is signed off; the top is not.** The partition
(`spm_bank`) passes its full `signoff run` in all three modes (SIGNOFF PASS,
27 checks). It was rebuilt from an empty build folder by `make bank-final
bank-views` and signed off again by `make signoff-spm_bank` with the same
figures as bank-10 (top-13).

The top (`ceiba_spm`) reached GDS and a full `signoff run` once, on the RTL
frozen at 3c91adf (top-11), and failed its timing, clock and electrical checks
there. Four RTL changes after freeze, each named with its report, have been
made since (top-10, top-13). The top at 1ece357, built by `make` from the
routed partition's views, is placed at +0.2 ps at SS and misses by 150.7 ps
after its tree and repair, on XQ's buses into the far partitions. Hold repair
stops at the partition entry latches (-146.1 ps at FF). Its detailed route
ends with two violations, both on one net laid across a partition on M6, and
its GDS is written (top-13). Its sign-off, flat timing and most own checks
have not run yet, so the signed-off figures of the top are still those of
3c91adf. No repair runs after global route yet, and no ECO stage has run on a
routed top.

`make signoff` has not run from a clean checkout in one go. In top-13 its build
steps were run one target at a time by `make` from an empty build folder: the
partition to its views and sign-off, and the top to its detailed route. CI (`.ci/run`) passed in a
clean clone with an empty HOME at 1ece357 (7 steps, 32 minutes).

## Targets and results

Each figure names the run record in `runs/` that made it. Figures from placed
databases use estimated wires and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks, setup +7.7 ps, hold +4.3 ps | bank-10, again on the rebuild of top-13 |
| Sign-off, top | SIGNOFF PASS | not passed: slack, clocks and electrical fail on the routed 3c91adf top; on the routed 1ece357 top equiv, rtl, crossings, lock, size, structure, placement, macros and grid pass, and the other checks have not run | top-11, top-13 |
| Core clock, setup at SS, partition | 1.0 ns | +7.7 ps at sign-off | bank-10 |
| Core clock, setup at SS, top | 1.0 ns | +0.2 ps placed, ideal clocks; -150.7 ps after clock tree and repair; -175.6 ps at global route (1ece357); -482.1 ps at sign-off on the routed 3c91adf top, which had no repair after global route | top-13, top-11 |
| Hold, partition | 8 ps uncertainty | +4.3 ps at sign-off | bank-10 |
| Hold, top | 8 ps uncertainty | -146.1 ps at FF after clock tree and repair, at the partition entry latches only (1ece357); at sign-off on the routed 3c91adf top -84.2 ps (FF, functional) and -133.9 ps (SS, test modes) | top-13, top-11 |
| Local read latency | at most 8 cycles | 8 | bench `+test=workload` |
| Local requests accepted, conflict-free | 100% | 100% | bench `+test=workload` |
| Flits accepted, equal read/write mix | 100% | 100% | bench `+test=workload` |
| Hold buffers, share of cell area | under 10% | partition 3.49% (final), top 3.54% (after the tree, top-08), 4.77% after the 1ece357 tree (stage report) | `make cell-mix`, bank-10, top-08; top-13 |
| SLVT share of cells, each level | at most 25% | 0% at both levels (RVT and LVT only) | `make cell-mix` on bank-10's final and top-08's tree databases |
| Idle standard-cell power | at most 15% of full load | 3.69% worst partition, 13.25% slice (routed 1ece357 top; 10.15% on the 3c91adf top) | `make idle-power` on top-13 and top-11 |
| Static IR at 1.25x, functional | 3% per rail | 3.35% VDD, 3.05% VSS, partition 1.28% and 1.34% of that: **not met** | `make ir-check` on bank-10 and top-11 |
| Static IR at 1.25x, scan shift | 3% per rail | 0.67% VDD, 0.73% VSS | `make ir-check` on bank-10 and top-11 |
| Scan chains | at most 1,000 flops, within 5% | 71 chains of 924 to 938 flops (0.985), 69 lockup latches | top-08 (`make scan-describe`) |
| Partition outline | 1.5:1 at 54% | 150.768 x 101.520 um, 1.485:1 | bank-10 |
| Channels between partitions | at most 12 um | 11.664 um, die 670.464 x 304.020 um | top-08 |
| Partition cells | about 24,000 | 31,028 at synthesis with 4 WCB entries and 3-entry queues | bank-10 |
| Top cells | about 16,000 | 48,993 at synthesis (46,014 logic cells, 14,063 flops; the link FIFOs dominate) | `signoff run --only size` at bf7b4e4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 16 of 20 (top), 30 of 30 and 19 of 20 (partition) | `signoff run --only lock,design,bench,mutants` at b47d9c5 (top), `make signoff-spm_bank` at a381031 (partition, top-13) |
| Line and branch coverage | 90% | 99.8% and 99.3% (top) | `signoff run --only lock,design,bench,coverage` at 5166dcc |
| Global route overflow | 0 | partition 0; top 200 (top-08), 1,063 (a51af7b) and 525 (1ece357), handed to the detailed router | bank-10, top-08, top-10, top-13 |
| Router violations | 0 | partition 0; top 0 after nine iterations (3c91adf), 2 at 1ece357 (one net across a partition) | bank-10, top-11, top-13 |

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
| `make bank-cts`, `make bank-grt`, `make bank-route`, `make bank-final`, `make bank-views` | the partition's clock tree, global and detailed route, fill and GDS, and its views (LEF, and Liberty and SPEF at slow, fast and typical, one corner per session) |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | the same stages of the top, with the partitions as macros (global route hands up to 1,200 overflowing gcells to the detailed router, which keeps its database with any violations, for this first pass) |
| `make signoff` | every level rebuilt to GDS, `signoff run` in full at both levels, then every own check below and flat timing, with a tally in `build/make-signoff` (hours; outside CI) |
| `make handoff` | both levels' hand-off views in `build/handoff/` with a SHA-256 manifest |
| `make flat-timing` | the top with the eight partition copies, every mode at SS and FF, in sta |
| `make bank-check`, `make top-check` | the floorplan and scan target check of each level |
| `make model` | the Murphi models of the bank pipeline and the slice messages |
| `make xcheck` | the four-state power-up simulation in Icarus |
| `make scan-describe scan-shift` | the chain and phase description and the shift simulation of every chain |
| `make scan-entry-check` | the proof, on the partition's final netlist, that each `scan_in` pin reaches only scan inputs held off by `scan_en`, which the top's functional false path into those pins rests on |
| `make cell-mix idle-power ir-check` | the SLVT and hold-buffer shares, idle power and static IR |

`build/` may be a link to a cache folder. The partition's stages are rebuilt
when the content of their inputs changes. The top's stages still follow file
dates, so a fresh checkout rebuilds the top.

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

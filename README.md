# Ceiba-SPM

Ceiba-SPM is the 64 KB scratchpad slice and home agent of a multi-die AI
accelerator, built from SystemVerilog RTL towards GDS in ASAP7 at 1.0 GHz. Eight
bank partitions (`spm_bank`, each with four 256x64 SRAMs and one 256x32 SRAM
holding SEC-DED check bits) sit under the top level (`ceiba_spm`), which holds
the local port, the die-to-die flit port, a 2x8 crossbar, the home agent with
its epochs and fences, and an AHB-Lite register slave. The design has full
scan with four staggered shift phases.

![spm_bank layout](runs/spm_bank.png)

**Status: not signed off.** Both levels are synthesized at full size and placed
on their designed floorplans. The partition has a clock tree and a first
detailed route with no router violation (the picture above, M3 to M6 with the
SRAM outlines). On the routed partition views the placed top misses the 1.0 ns
period by 202 ps with ideal clocks and before any setup repair (top-06). The
response round trip and the fence completion path are gone from its worst
paths, and the routed partition itself misses its response output budget by
33 ps. GDS, hand-off views and the first full `signoff run` are the next
pass.

## Targets and results

Each figure names the run record in `runs/` that made it. Figures from placed
databases use estimated wires and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.0 ns | -33.4 ps after clock tree and global route (response outputs) | top-06 |
| Core clock, setup at SS, top | 1.0 ns | -202.2 ps placed, ideal clocks, routed partition views (estimate) | top-06 |
| Hold at FF, partition | 8 ps uncertainty | +5.0 ps after global route | top-06 |
| Local read latency | at most 8 cycles | 8 | bench `+test=workload` |
| Local requests accepted, conflict-free | 100% | 100% | bench `+test=workload` |
| Flits accepted, equal read/write mix | 100% | 100% | bench `+test=workload` |
| SLVT share of cells, each level | at most 25% | 0% (RVT and LVT only) | power-01-cell-mix |
| Hold buffers, share of cell area | under 10% | partition 3.8% at global route, top not repaired yet | top-06 |
| Idle standard-cell power | at most 15% of full load | 4.5% worst partition, 4.4% slice (estimate) | power-01-idle-power |
| Static IR at 1.25x, functional | 3% per rail | 3.30% VDD, 3.01% VSS (estimate): **not met** | power-01-ir-drop |
| Static IR at 1.25x, scan shift | 3% per rail | 2.34% VDD (estimate) | power-01-ir-drop |
| Scan chains | at most 1,000 flops, within 5% | 72 chains of 834 to 859 flops, 13 lockup latches, every chain shifted | top-06 |
| Partition outline | 1.5:1 at 54% | 146.0 x 98.3 um, 1.49:1 | top-06 |
| Channels between partitions | at most 12 um | 11.664 um, die 651.5 x 267.6 um | top-06 |
| Partition cells | about 24,000 | 28,636 at 4 WCB entries | bank-07 |
| Top cells | about 16,000 | 42,600 at first synthesis (the link FIFOs dominate) | top-01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 15 of 20 (top), 28 of 30 and 19 of 20 (partition) | `signoff run --only mutants` at 6638f55 |
| Line and branch coverage | 90% | 99.8% and 99.0% (top), 99.5% and 98.8% (partition) | `signoff run --only coverage` at 3ebeaaf |
| Sign-off | SIGNOFF PASS at both levels | not run in full yet | |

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
| `make bank-cts`, `make bank-grt` | the partition's clock tree and global route |
| `make model` | the Murphi models of the bank pipeline and the slice messages |
| `make xcheck` | the four-state power-up simulation in Icarus |
| `make scan-describe scan-shift` | the chain and phase description and the shift simulation of every chain |
| `make cell-mix idle-power ir-check` | the SLVT and hold-buffer shares, idle power and static IR |

`build/` may be a link to a cache folder. Every stage is rebuilt when the
content of its inputs changes.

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

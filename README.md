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
on their designed floorplans. The partition is routed with no router
violation, and its full `signoff run` in all three modes passes every check
but mutants, which were open at 25 of 30 when it ran (bank-09; the bench's new
cases reach 28 of 30). The top has a clock tree, but its global route
overflows in the spine centre, so it has no detailed route, GDS, hand-off
views or full sign-off yet (top-07). Since those runs the response handshake,
the fence completion and the register request are registered (top-05,
top-06), the response bus is merged along the spine and the spine is 90 um
(top-07). These changes have been placed and probed, not routed. On the
merged RTL the placed top misses 1.0 ns by 202 ps with ideal clocks (top-06),
and by 246 ps with the 90 um spine (top-07), and the rebuilt partition misses
by 33 ps on its response outputs (top-06). RTL freeze
is not declared: the top's timing and routing still call for RTL changes.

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
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 15 of 20 (top), 28 of 30 and 19 of 20 (partition) | `signoff run --only mutants` at 5c6be3d |
| Line and branch coverage | 90% | 99.8% and 99.3% (top), 99.5% and 99.4% (partition) | `signoff run --only coverage` at 0d419ee |
| Global route overflow, top | 0 | 669,360 on the first placed top; 47,236 with the merged response bus and 90 um spine; 77,285 on the merged RTL (placed probes) | top-07 |
| Core clock, setup at SS, top placed on the merged RTL | 1.0 ns | -245.6 ps, ideal clocks, 90 um spine (partition credits into the remote port) | top-07 |
| Core clock, setup at SS, top after clock tree | 1.0 ns | -417.8 ps after repair, before the merged RTL | top-07 |
| Sign-off, partition | SIGNOFF PASS | OPEN: 26 checks pass, mutants open at 25 of 30 (the run predates the new bench cases) | bank-09 |
| Sign-off, top | SIGNOFF PASS | not run in full: the top is not routed | top-07 |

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
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | the same stages of the top, with the partitions as macros (the global route stops on overflow today) |
| `make signoff` | every level rebuilt to GDS, `signoff run` in full at both levels, then every own check below and flat timing, with a tally in `build/make-signoff` (hours; outside CI) |
| `make handoff` | both levels' hand-off views in `build/handoff/` with a SHA-256 manifest |
| `make flat-timing` | the top with the eight partition copies, every mode at SS and FF, in sta |
| `make bank-check`, `make top-check` | the floorplan and scan target check of each level |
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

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

The top (`ceiba_spm`) is routed and has had a full `signoff run` (top-14): the
top of 1ece357, built by `make` from the routed partition's views, gives
SIGNOFF FAIL with 23 checks passed. Slack, clocks and electrical fail as open
items (setup -168.3 ps at SS, hold -226.5 ps at the partition entry latches in
the test modes, 772 pins over the slew limit), and LVS and routing fail on the
one short that its detailed route left (now pending rows). Flat timing of the
same top fails by -315.6 ps, and static IR misses 3% per rail (3.21% VDD).

Flat timing showed three faults in the flow, which are fixed in it since
(4d4cbb2 to ca4b041): the partition's timing views had been written without its
extracted wires (clock insertion 161.7 ps against 241.7 ps), the tree stage
moved each trunk's last buffer to the clock root instead of the clock mux, and
the clock root's AO21x1 muxes drove long wires unbuffered. The floorplan now
keeps no rows in the channels where the short's net began. On trial tops with
these fixes, hold after the tree's repair is met (+0.7 ps at FF) and setup
reads -229.7 ps, then -275.2 ps at global route, on the core reset and XQ's
buses into the far partitions, now that the views carry the partition's wires.
A rebuild of the top by `make` with them is placed (-29.3 ps at SS with ideal
clocks) and through its tree and repair (-209.7 ps, hold -26.7 ps at one entry
latch, 2.83% hold buffers) to global route (-241.6 ps, 362 overflowing
gcells), and has not been routed. No repair runs after global route yet,
and no ECO stage has run on a routed top.

`make signoff` has not run from a clean checkout in one go. In top-13 its build
steps were run one target at a time by `make` from an empty build folder: the
partition to its views and sign-off, and the top to its detailed route; in
top-14 the top's sign-off and the own checks ran as single targets on that
build. CI (`.ci/run`) passed in a clean clone with an empty HOME at ca4b041, with
the flow fixes of top-14 (7 steps, 0 failed, about 15 minutes).

## Targets and results

Each figure names the run record in `runs/` that made it. Figures from placed
databases use estimated wires and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks, setup +7.7 ps, hold +4.3 ps | bank-10, again on the rebuild of top-13 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF FAIL** on the routed 1ece357 top, 23 checks passed; slack, clocks and electrical open; LVS and routing fail on one short (now pending); goals met | top-14 |
| Core clock, setup at SS, partition | 1.0 ns | +7.7 ps at sign-off | bank-10 |
| Core clock, setup at SS, top | 1.0 ns | -168.3 ps at sign-off and -315.6 ps in flat timing on the routed 1ece357 top (its partition views lacked the partition's wires); -229.7 ps after the tree and -275.2 ps at global route on a trial with the fixed views and trunks; -29.3 ps placed with ideal clocks and -209.7 ps after the tree and repair in the rebuild by `make` at b385057 | top-14 |
| Hold, partition | 8 ps uncertainty | +4.3 ps at sign-off | bank-10 |
| Hold, top | 8 ps uncertainty | -226.5 ps at sign-off on the routed 1ece357 top (SS, test modes, entry latches), -108.8 ps in flat timing (FF); +0.7 ps at FF after the tree's repair and -35.1 ps at global route on the second trial; -26.7 ps (SS, one entry latch) after the tree's repair in the rebuild by `make` | top-14 |
| Local read latency | at most 8 cycles | 8 | bench `+test=workload` |
| Local requests accepted, conflict-free | 100% | 100% | bench `+test=workload` |
| Flits accepted, equal read/write mix | 100% | 100% | bench `+test=workload` |
| Hold buffers, share of cell area | under 10% | partition 3.49% (final), top 4.77% on the routed 1ece357 top (`make cell-mix`), 3.72% after the tree on the second trial | bank-10, top-13, top-14 |
| SLVT share of cells, each level | at most 25% | 0% at both levels (RVT and LVT only) | `make cell-mix` on bank-10's final and top-08's tree databases |
| Idle standard-cell power | at most 15% of full load | 3.69% worst partition, 13.25% slice (routed 1ece357 top; 10.15% on the 3c91adf top) | `make idle-power` on top-13 and top-11 |
| Static IR at 1.25x, functional | 3% per rail | 3.21% VDD, 3.07% VSS, partition 1.28% and 1.34% of that: **not met** | `make ir-check` on bank-10 and the routed 1ece357 top, top-14 |
| Static IR at 1.25x, scan shift | 3% per rail | 0.70% VDD, 0.70% VSS | `make ir-check` on bank-10 and the routed 1ece357 top, top-14 |
| Scan chains | at most 1,000 flops, within 5% | 71 chains of 924 to 940 flops (0.983), 68 lockup latches; `make scan-shift` passes through every chain | `make scan-describe scan-shift` on the 1ece357 top, top-14 |
| Partition outline | 1.5:1 at 54% | 150.768 x 101.520 um, 1.485:1 | bank-10 |
| Channels between partitions | at most 12 um | 11.664 um, die 670.464 x 304.020 um | top-08 |
| Partition cells | about 24,000 | 31,028 at synthesis with 4 WCB entries and 3-entry queues | bank-10 |
| Top cells | about 16,000 | 48,993 at synthesis (46,014 logic cells, 14,063 flops; the link FIFOs dominate) | `signoff run --only size` at bf7b4e4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 16 of 20 (top), 30 of 30 and 19 of 20 (partition) | `signoff run --only lock,design,bench,mutants` at b47d9c5 (top), `make signoff-spm_bank` at a381031 (partition, top-13) |
| Line and branch coverage | 90% | 99.8% and 99.3% (top) | `signoff run --only lock,design,bench,coverage` at 5166dcc |
| Global route overflow | 0 | partition 0; top 525 (1ece357), 362 and 422 on the trials with the channel floorplan, 362 on the rebuild by `make` at b385057 | bank-10, top-13, top-14 |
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
| `make bank-cts`, `make bank-grt`, `make bank-route`, `make bank-final`, `make bank-views` | the partition's clock tree, global and detailed route, fill and GDS, and its views (LEF, and Liberty, SPEF and mean register clock arrival at slow, fast and typical, one corner per session, the Liberty timed on the extracted SPEF) |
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

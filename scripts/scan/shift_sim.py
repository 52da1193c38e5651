import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
NLDM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
SEGMENT_MARGIN = 16

ICG_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""


def run(command, log, env=None):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, **(env or {})))
    if result.returncode:
        tail = open(log).read().splitlines()[-15:]
        sys.exit(f"failed ({result.returncode}): {' '.join(command[:3])} ...\n" + "\n".join(tail)
                 + f"\nsee {log}")
    return time.time() - start


def read_description(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    faults = int(next(line.split()[1] for line in lines if line.startswith("faults ")))
    if faults:
        sys.exit(f"{path} lists {faults} chain faults; the shift simulation needs a whole description")
    chains = []
    start = lines.index("CHAINS") + 2
    for line in lines[start:]:
        if not line.strip():
            break
        index, scan_in, scan_out, phase, flops, lockups, inversions = line.split()
        match = re.fullmatch(r"scan_clk(\d)", phase)
        chains.append({"index": int(index), "flops": int(flops), "parity": int(inversions) % 2,
                       "phase": int(match.group(1)) if match else 0, "phase_name": phase})
    cells = {}
    chain = None
    for line in lines:
        if line.startswith("CHAIN "):
            chain = int(line.split()[1])
            cells[chain] = []
        elif chain is not None and line.strip():
            fields = line.split()
            if fields[1] == "flop":
                cells[chain].append(fields[3])
    if [c["index"] for c in chains] != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains, cells


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# NETLIST DAMAGE
# Swap the SI nets of two flops on different chains, so that both chains change length.
def swap_scan_inputs(netlist, first, second):
    with open(netlist) as handle:
        text = handle.read()
    spans = []
    for name in (first, second):
        statement = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.DOTALL)
        if not statement:
            sys.exit(f"{name} is not in {netlist}")
        pin = re.search(r"\.SI\((.*?)\)\s*(,|$)", statement.group(1), re.DOTALL)
        if not pin:
            sys.exit(f"{name} has no SI connection in {netlist}")
        spans.append((statement.start(1) + pin.start(1), statement.start(1) + pin.end(1), pin.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"damaged copy: SI nets of {first} and {second} swapped")


def cell_models(work, netlists):
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = glob.glob(os.path.join(NLDM, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"expected one {family} {flavour} TT Liberty in {NLDM}, found {len(found)}")
            libraries.append(found[0])

    # read_liberty leaves out the clock gate, whose output has no function, so it gets its own model.
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libraries)
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], os.path.join(work, "cells.log"))
    gates = set()
    for netlist in netlists:
        gates |= set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\s", open(netlist).read()))
    gate_models = os.path.join(work, "clock_gates.sv")
    with open(gate_models, "w") as handle:
        handle.write("".join(ICG_MODEL.format(name=name) for name in sorted(gates)))
    return [models, gate_models]


def chain_package(work, chains):
    path = os.path.join(work, "scan_chains_pkg.sv")
    with open(path, "w") as handle:
        # The netlists carry no timescale, so they take this one in Icarus.
        handle.write("`timescale 1ns / 1ps\n")
        handle.write(f"package scan_chains_pkg;\n  localparam int CHAIN_COUNT = {len(chains)};\nendpackage\n")
    return path


def chain_table(work, chains, wrong_phase=None):
    path = os.path.join(work, "chains.txt")
    with open(path, "w") as handle:
        for c in chains:
            phase = (c["phase"] + 1) % 4 if c["index"] == wrong_phase else c["phase"]
            handle.write(f"{c['index']} {c['flops']} {c['parity']} {phase}\n")
    return path


def judge(log, chains, wrong_phase=None):
    segment = max(c["flops"] for c in chains) + SEGMENT_MARGIN
    results = {}
    text = open(log).read()
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) phase (\d+) parity (\d+) alternating (\d+) "
                             r"random (\d+) mismatches (\d+)$", text, re.MULTILINE):
        results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
    failed = []
    if "SHIFT DONE" not in text or "SHIFT TIMEOUT" in text:
        failed.append("the bench did not finish")
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            failed.append(f"chain {chain['index']} reported nothing")
            continue
        length, phase, parity, alternating, random, mismatches = result
        wanted = (chain["phase"] + 1) % 4 if chain["index"] == wrong_phase else chain["phase"]
        if (length, phase, parity) != (chain["flops"], wanted, chain["parity"]):
            failed.append(f"chain {chain['index']} ran with the wrong settings")
        if alternating != segment or random != segment:
            failed.append(f"chain {chain['index']} checked {alternating} and {random} bits, not {segment}")
        if mismatches:
            failed.append(f"chain {chain['index']} ({chain['phase_name']}, {chain['flops']} flops): "
                          f"{mismatches} mismatches")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("spm_bank", "ceiba_spm"), required=True)
    parser.add_argument("--db", help="scan database of the level")
    parser.add_argument("--description", required=True)
    parser.add_argument("--bank-db", help="partition database, flattened into the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:FLOP",
                        help="damage a netlist copy by swapping the SI nets of two flops, and expect failure")
    parser.add_argument("--wrong-phase", type=int, metavar="CHAIN",
                        help="run the build in --work again with one chain on the next phase, and expect failure")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    chains, cells = read_description(args.description)
    bench = f"{args.level}_shift_tb"
    binary = os.path.join(work, "obj", bench) if args.simulator == "verilator" else \
        os.path.join(work, f"{bench}.vvp")
    times = {}

    if args.wrong_phase is None:
        if not args.db or (args.level == "ceiba_spm" and not args.bank_db):
            sys.exit("a build needs --db, and the top needs --bank-db as well")

        # NETLISTS
        netlists = []
        databases = [(args.level, args.db)] + ([("spm_bank", args.bank_db)] if args.level == "ceiba_spm" else [])
        for name, database in databases:
            netlist = os.path.join(work, f"{name}.v")
            times[f"write {name}"] = run(["openroad", "-no_init", "-exit", os.path.join(HERE, "write_netlist.tcl")],
                                         os.path.join(work, f"write_{name}.log"),
                                         {"SCAN_DB": database, "SCAN_NETLIST": netlist})
            netlists.append(netlist)
        if args.swap:
            flops = []
            for spec in args.swap:
                chain, position = (int(v) for v in spec.split(":"))
                flops.append(cells[chain][position - 1])
            swap_scan_inputs(netlists[0], *flops)

        # BUILD
        models = cell_models(work, netlists)
        package = chain_package(work, chains)
        sources = [package] + models + sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.sv"))) + \
            netlists + [os.path.join(HERE, "scan_shift_check.sv"), os.path.join(HERE, f"{bench}.sv")]
        if args.simulator == "verilator":
            # Verilator would otherwise inline the eight partitions, which multiplies its build time.
            config = os.path.join(work, "flat.vlt")
            with open(config, "w") as handle:
                handle.write('`verilator_config\nno_inline -module "spm_bank"\n')
            times["build"] = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                                  "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--x-initial",
                                  "unique", "--top-module", bench, "--Mdir", os.path.join(work, "obj"),
                                  "-o", bench, config] + sources, os.path.join(work, "build.log"))
        else:
            times["build"] = run(["iverilog", "-g2012", "-s", bench, "-o", binary] + sources,
                                 os.path.join(work, "build.log"))
    elif not os.path.isfile(binary):
        sys.exit(f"no build in {work} to run again")

    # SHIFT
    table = chain_table(work, chains, args.wrong_phase)
    log = os.path.join(work, "shift.log" if args.wrong_phase is None else "shift_wrong_phase.log")
    plusargs = [f"+chains={table}", f"+seed={args.seed}"]
    if args.simulator == "verilator":
        times["shift"] = run([binary] + plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)
    else:
        times["shift"] = run(["vvp", "-n", binary] + plusargs, log)
    failed = judge(log, chains, args.wrong_phase)

    longest = max(c["flops"] for c in chains)
    lines = [f"{args.level}: {len(chains)} chains, longest {longest}, patterns of {longest + SEGMENT_MARGIN} bits, "
             f"{args.simulator}"]
    lines += [f"{step}: {seconds:.0f} s" for step, seconds in times.items()]
    lines += failed or ["every chain returned both patterns after its length, with its parity"]
    print("\n".join(lines))

    if args.swap or args.wrong_phase is not None:
        if not failed:
            sys.exit("SHIFT CHECK FAULT: the damaged case passed")
        print("SHIFT FAIL as expected on the damaged case")
        return
    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failed:
        sys.exit("SHIFT FAIL")
    print("SHIFT PASS")


if __name__ == "__main__":
    main()

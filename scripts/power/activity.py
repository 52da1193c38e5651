#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
DESIGN = os.path.join(ROOT, "designs", "ceiba_spm.json")
BANKS = 8
WINDOWS = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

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


def run(command, log, env=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=dict(os.environ, **(env or {})), timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"timed out after {timeout} s: {' '.join(command[:2])} ... (see {log})")
    if result.returncode:
        tail = open(log).read().splitlines()[-15:]
        sys.exit(f"failed ({result.returncode}): {' '.join(command[:2])} ...\n" + "\n".join(tail) + f"\nsee {log}")


def figures(log):
    found = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)$", open(log).read(), re.MULTILINE):
        found[match.group(1)] = float(match.group(2))
    return found


# GATE-LEVEL BUILD
def write_netlist(level, database, work):
    netlist = os.path.join(work, f"{level}.v")
    pins = os.path.join(work, f"{level}.pins")
    run(["openroad", "-no_init", "-exit", os.path.join(HERE, "netlist.tcl")],
        os.path.join(work, f"netlist_{level}.log"),
        {"POWER_DB": database, "POWER_NETLIST": netlist, "POWER_PINS": pins})
    return netlist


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


def build(work, netlists):
    design = json.load(open(DESIGN))
    models = cell_models(work, netlists)
    rams = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.sv")))

    # Without no_inline Verilator inlines the eight partitions, which multiplies its build time.
    # Only the nets of the two netlists are traced: each cell pin takes its net's activity, and
    # tracing the cell models' own ports as well made the build five times longer.
    config = os.path.join(work, "gate.vlt")
    with open(config, "w") as handle:
        handle.write('`verilator_config\nno_inline -module "spm_bank"\n')
        for path in models + rams:
            handle.write(f'tracing_off -file "{path}"\n')
    bench = [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    bench += ["-I" + os.path.join(ROOT, d) for d in design["bench"]["inc"]]
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
         "--top-module", "power_harness", "--Mdir", os.path.join(work, "obj"), "-o", "power_harness",
         config] + models + rams + netlists + bench + [os.path.join(HERE, "power_harness.sv")],
        os.path.join(work, "gate_build.log"))


# WINDOWS
# A first run without a dump must pass the bench and gives the windows. Each window is then dumped
# in a run of its own, which must print the same figures.
def netlist_windows(work):
    log = os.path.join(work, "workload.log")
    run([os.path.join(work, "obj", "power_harness"), "+test=workload", "+period_ns=1"], log, timeout=3600)
    text = open(log).read()
    if "BENCH PASS" not in text or re.search(r"^(BENCH )?FAIL", text, re.MULTILINE):
        sys.exit(f"the workload run on the netlists did not pass (see {log})")
    found = figures(log)
    windows = {}
    for name, (start, end) in WINDOWS.items():
        if start not in found or end not in found:
            sys.exit(f"the workload run printed no FIGURE {start} or {end} (see {log})")
        windows[name] = (found[start], found[end])
    return windows


def run_window(work, name, start, end):
    saif = os.path.join(work, f"{name}.saif")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(saif):
        os.remove(saif)
    run([os.path.join(work, "obj", "power_harness"), "+test=workload", "+period_ns=1",
         f"+activity_from_ns={start}", f"+activity_to_ns={end}", f"+activity_file={saif}"], log, timeout=3600)
    text = open(log).read()
    if "HARNESS DONE" not in text or re.search(r"^(BENCH )?FAIL", text, re.MULTILINE) or not os.path.exists(saif):
        sys.exit(f"the netlist run for the {name} window did not finish cleanly (see {log})")
    return saif, figures(log)


# SAIF TO ACTIVITY
# Verilator writes one entry per line. Time before the dump starts is counted in T0, so the duty is
# T1 over the window. A signal that is 1 when the dump starts gets one toggle for it; that toggle
# is removed where the signal stays 1 all through the window, and is left (at most one per window)
# on signals that toggle.
HEADER = re.compile(r'^\s*(//.*|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|'
                    r'\(DIVIDER .*\)|\(TIMESCALE 1ps\))\s*$')
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
NET = re.compile(r"^\s*\(NET\s*$")
ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
CLOSE = re.compile(r"^\s*\)\s*$")


def read_saif(path, start_ns, roots):
    """Return {root: {net: (toggles, t1_ps)}} for the nets of each root scope, and the window."""
    duration = None
    stack = []
    in_net = False
    found = {root: {} for root in roots}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = ENTRY.match(line)
            if match:
                if not in_net:
                    sys.exit(f"{path}:{number}: entry outside a NET block")
                nets = found.get("/".join(stack))
                if nets is not None:
                    nets[match.group(1).replace("\\", "")] = (int(match.group(5)), int(match.group(3)))
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append(match.group(1))
                continue
            if NET.match(line):
                in_net = True
                continue
            if CLOSE.match(line):
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                continue
            if HEADER.match(line) or not line.strip():
                continue
            sys.exit(f"{path}:{number}: line not understood: {line.strip()[:120]}")
    if duration is None:
        sys.exit(f"{path}: no DURATION")
    window_ps = duration - round(start_ns * 1000)
    if window_ps <= 0:
        sys.exit(f"{path}: the dump ends before its window starts")
    return found, window_ps


# The database escapes brackets in names (g_entry\\[0\\]), and the dump does so only for the bits
# of a vector, so both sides are compared without backslashes.
def read_pins(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        if fields[1] == "cell":
            cells[fields[0].replace("\\", "")] = [pin.replace("\\", "").split("=", 1) for pin in fields[2:]]
    return cells


def write_activity(nets, window_ps, cells, path):
    annotated = 0
    missing = []
    with open(path, "w") as handle:
        handle.write(f"# window {window_ps} ps\n")
        for name, pins in cells.items():
            for pin, net in pins:
                if not net:
                    continue
                if net not in nets:
                    missing.append(f"{name}/{pin} on {net}")
                    continue
                toggles, high_ps = nets[net]
                if high_ps >= window_ps and toggles > 0:
                    toggles -= 1
                density = toggles / (window_ps / 1000.0)
                duty = min(1.0, high_ps / window_ps)
                handle.write(f"{name}/{pin} {density:.6g} {duty:.4f}\n")
                annotated += 1
    return annotated, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--bank-db", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    summary_path = os.path.join(work, "activity.json")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    # DATABASES
    # The flow may rewrite a database while this runs, so each is copied first, and the power
    # and IR steps read the copies that were simulated.
    databases = {}
    for level, database in (("ceiba_spm", args.top_db), ("spm_bank", args.bank_db)):
        if not os.path.exists(database):
            sys.exit(f"{database} does not exist")
        copy = os.path.join(work, level, os.path.basename(database))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        databases[level] = {"path": database, "mtime": os.path.getmtime(database), "copy": copy}
        shutil.copyfile(database, copy)

    netlists = [write_netlist(level, databases[level]["copy"], work) for level in ("ceiba_spm", "spm_bank")]
    build(work, netlists)
    windows = netlist_windows(work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(run_window, work, name, *span) for name, span in windows.items()}
        results = {name: job.result() for name, job in jobs.items()}

    # ACTIVITY FILES
    cells = {level: read_pins(os.path.join(work, f"{level}.pins")) for level in ("ceiba_spm", "spm_bank")}
    scopes = {"ceiba_spm": ("ceiba_spm", "power_harness/bench/dut")}
    scopes.update({f"u_bank{i}": ("spm_bank", f"power_harness/bench/dut/u_bank{i}") for i in range(BANKS)})
    summary = {"windows": {}, "activity": {}, "databases": databases}
    failed = []
    for name, (saif, printed) in results.items():
        start, end = windows[name]
        start_key, end_key = WINDOWS[name]
        if printed.get(start_key) != start or printed.get(end_key) != end:
            failed.append(f"{name}: the dumped run printed {start_key} {printed.get(start_key)} and "
                          f"{end_key} {printed.get(end_key)}, the first run {start} and {end}")
        found, window_ps = read_saif(saif, start, [root for _, root in scopes.values()])
        summary["windows"][name] = {"start_ns": start, "end_ns": end, "dumped_ps": window_ps}
        for scope, (level, root) in scopes.items():
            path = os.path.join(work, f"{name}_{scope}.act")
            pins, missing = write_activity(found[root], window_ps, cells[level], path)
            summary["activity"][f"{name}/{scope}"] = {"file": path, "pins": pins}
            if missing:
                failed.append(f"{name}/{scope}: {len(missing)} connected cell pins have no dumped net, "
                              f"first {missing[0]}")
    summary["failed"] = failed
    with open(summary_path if not failed else os.path.join(work, "faults.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    for line in failed:
        print("activity:", line)
    if failed:
        sys.exit(1)
    print(f"activity: {len(summary['activity'])} files, windows {windows}")


if __name__ == "__main__":
    main()

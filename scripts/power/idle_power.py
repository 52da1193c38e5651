#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BANKS = 8
LIMIT_PCT = 15.0
GROUPS = ("Sequential", "Combinational", "Clock")


def evaluate(level, database, jobs, work):
    result = os.path.join(work, f"{level}.json")
    log = os.path.join(work, f"{level}.log")
    for path in [result] + [os.path.join(work, f"{level}_{label}.json") for label, _ in jobs]:
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, LEVEL=level, DB=database, RESULT=result,
               JOBS=" ".join(f"{label} {path}" for label, path in jobs))
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env, timeout=3600).returncode
    if status or not os.path.exists(result):
        tail = open(log).read().splitlines()[-10:]
        sys.exit(f"power of {level} failed ({status}):\n" + "\n".join(tail) + f"\nsee {log}")
    summary = json.load(open(result))
    power = {}
    for label, _ in jobs:
        report = json.load(open(summary["jobs"][label]["report"]))
        missing = [group for group in GROUPS + ("Macro",) if group not in report]
        if missing:
            sys.exit(f"{level} {label}: power report has no {', '.join(missing)} group")
        power[label] = {"cells_w": sum(report[group]["total"] for group in GROUPS),
                        "leakage_w": sum(report[group]["leakage"] for group in GROUPS),
                        "macros_w": report["Macro"]["total"]}
    return summary, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="folder written by activity.py")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--bank-db", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for name in ("result.txt", "result.json"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))

    # The figures come from the copies that were simulated, which must still match the databases.
    activity = json.load(open(os.path.join(args.activity, "activity.json")))
    snapshots = {}
    for level, database in (("ceiba_spm", args.top_db), ("spm_bank", args.bank_db)):
        dumped = activity["databases"][level]
        if os.path.abspath(dumped["path"]) != os.path.abspath(database) or \
                dumped["mtime"] != os.path.getmtime(database):
            sys.exit(f"the activity of {level} was dumped from {dumped['path']} as it was then, not from {database}")
        snapshots[level] = dumped["copy"]

    def file_of(key):
        return activity["activity"][key]["file"]

    # PARTITION
    # Each copy keeps its own activity on the partition's own netlist.
    bank_jobs = [(f"{window}_u_bank{i}", file_of(f"{window}/u_bank{i}"))
                 for window in ("busy", "idle") for i in range(BANKS)]
    bank_summary, bank_power = evaluate("spm_bank", snapshots["spm_bank"], bank_jobs, args.work)

    # TOP
    top_jobs = [(f"{window}_ceiba_spm", file_of(f"{window}/ceiba_spm")) for window in ("busy", "idle")]
    top_summary, top_power = evaluate("ceiba_spm", snapshots["ceiba_spm"], top_jobs, args.work)

    windows = activity["windows"]
    lines = [f"activity: gate-level simulation of the databases' netlists under the bench's workload run, "
             f"busy {windows['busy']['start_ns']} to {windows['busy']['end_ns']} ns, "
             f"idle {windows['idle']['start_ns']} to {windows['idle']['end_ns']} ns",
             "power: OpenSTA at SS (0.63 V, 100 C), standard cells only (sequential, combinational, clock); "
             "SRAMs and partitions as macros are left out"]
    passed = True
    copies = []
    for i in range(BANKS):
        busy = bank_power[f"busy_u_bank{i}"]["cells_w"]
        idle = bank_power[f"idle_u_bank{i}"]["cells_w"]
        leakage = bank_power[f"idle_u_bank{i}"]["leakage_w"]
        copies.append((i, busy, idle, 100.0 * idle / busy, leakage))
    lines.append(f"spm_bank: database {args.bank_db} ({bank_summary['stage']}), parasitics {bank_summary['parasitics']}")
    for i, busy, idle, pct, leakage in copies:
        lines.append(f"  u_bank{i}: busy {busy * 1e3:.3f} mW, idle {idle * 1e3:.3f} mW (leakage {leakage * 1e3:.3f}), "
                     f"idle {pct:.2f}% of busy")
    worst = max(copies, key=lambda copy: copy[3])
    bank_ok = worst[3] <= LIMIT_PCT
    passed &= bank_ok
    lines.append(f"spm_bank: worst copy u_bank{worst[0]} idle {worst[3]:.2f}% of busy (at most {LIMIT_PCT:.0f}%) "
                 f"{'PASS' if bank_ok else 'FAIL'}")

    top_busy = top_power["busy_ceiba_spm"]["cells_w"]
    top_idle = top_power["idle_ceiba_spm"]["cells_w"]
    slice_busy = top_busy + sum(copy[1] for copy in copies)
    slice_idle = top_idle + sum(copy[2] for copy in copies)
    slice_pct = 100.0 * slice_idle / slice_busy
    top_ok = slice_pct <= LIMIT_PCT
    passed &= top_ok
    lines.append(f"ceiba_spm: database {args.top_db} ({top_summary['stage']}), parasitics {top_summary['parasitics']}")
    lines.append(f"  top cells: busy {top_busy * 1e3:.3f} mW, idle {top_idle * 1e3:.3f} mW "
                 f"(leakage {top_power['idle_ceiba_spm']['leakage_w'] * 1e3:.3f})")
    lines.append(f"  with the eight partitions: busy {slice_busy * 1e3:.3f} mW, idle {slice_idle * 1e3:.3f} mW")
    lines.append(f"ceiba_spm: idle {slice_pct:.2f}% of busy (at most {LIMIT_PCT:.0f}%) {'PASS' if top_ok else 'FAIL'}")
    if "estimated" in bank_summary["parasitics"] + top_summary["parasitics"]:
        lines.append("note: wires estimated from placement, so these figures are estimates")
    lines.append("PASS" if passed else "FAIL")

    with open(os.path.join(args.work, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.work, "result.json"), "w") as handle:
        json.dump({"copies": {f"u_bank{i}": {"busy_w": busy, "idle_w": idle} for i, busy, idle, _, _ in copies},
                   "top": {"busy_w": top_busy, "idle_w": top_idle},
                   "bank_pct": worst[3], "slice_pct": slice_pct, "passed": passed,
                   "databases": {"ceiba_spm": args.top_db, "spm_bank": args.bank_db}}, handle, indent=1)
    print("\n".join(lines))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()

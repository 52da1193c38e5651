#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

import drop_map

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BANKS = 8
SUPPLY_V = 0.63
LIMIT_PCT = {"spm_bank": 0.75, "ceiba_spm": 2.25}
TOTAL_PCT = 3.0
SRAM_MW = {"functional": "fakeram_256x64 3.0 fakeram7_256x32 2.0",
           "shift": "fakeram_256x64 0.1 fakeram7_256x32 0.1"}


def drop(level, workload, database, work, **more):
    result = os.path.join(work, f"{level}_{workload}.json")
    log = os.path.join(work, f"{level}_{workload}.log")
    if os.path.exists(result):
        os.remove(result)
    env = dict(os.environ, LEVEL=level, WORKLOAD=workload, DB=database, RESULT=result,
               SRAM_MW=SRAM_MW[workload], **more)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "ir_drop.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env, timeout=5400).returncode
    if status or not os.path.exists(result):
        tail = open(log).read().splitlines()[-10:]
        raise RuntimeError(f"IR drop of {level} in {workload} failed ({status}):\n" + "\n".join(tail) + f"\nsee {log}")
    return json.load(open(result))


# WORST INSTANCES
# Each rail's voltage file gives its worst instance, and the functional files give the level's
# drop map.
def instances(level, results, work, database):
    worst = {}
    try:
        for workload, result in results.items():
            rails = drop_map.read_result(result, SUPPLY_V)
            worst[workload] = {net: rail["worst"] for net, rail in rails.items()}
            if workload == "functional":
                drop_map.picture(result, rails, os.path.join(work, f"ir_{level}.png"), database)
    except drop_map.VoltageFileError as error:
        sys.exit(f"IR drop of {level}: {error}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="folder written by activity.py")
    parser.add_argument("--idle", required=True, help="folder written by idle_power.py")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--bank-db", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for name in ("result.txt", "result.json", "ir_spm_bank.png", "ir_ceiba_spm.png"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))

    idle = json.load(open(os.path.join(args.idle, "result.json")))
    activity = json.load(open(os.path.join(args.activity, "activity.json")))
    snapshots = {}
    for level, database in (("ceiba_spm", args.top_db), ("spm_bank", args.bank_db)):
        dumped = activity["databases"][level]
        if os.path.abspath(idle["databases"][level]) != os.path.abspath(database) or \
                dumped["mtime"] != os.path.getmtime(database):
            sys.exit(f"the power figures of {level} come from {idle['databases'][level]} as it was then, not from {database}")
        snapshots[level] = dumped["copy"]

    # PARTITION
    # The functional case takes the copy that drew the most in the busy window.
    copies = idle["copies"]
    busiest = max(copies, key=lambda name: copies[name]["busy_w"])
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {"functional": pool.submit(drop, "spm_bank", "functional", snapshots["spm_bank"], args.work,
                                          ACTIVITY=activity["activity"][f"busy/{busiest}"]["file"]),
                "shift": pool.submit(drop, "spm_bank", "shift", snapshots["spm_bank"], args.work)}
        try:
            bank = {name: job.result() for name, job in jobs.items()}
        except RuntimeError as error:
            sys.exit(str(error))
    worst = {"spm_bank": instances("spm_bank", bank, args.work, args.bank_db)}

    # TOP
    # Each partition draws its copy's busy power in the functional case. In shift every copy
    # draws what the partition drew alone under the same pattern.
    copy_files = {}
    for workload in ("functional", "shift"):
        path = os.path.join(args.work, f"copies_{workload}.txt")
        with open(path, "w") as handle:
            for i in range(BANKS):
                watts = copies[f"u_bank{i}"]["busy_w"] if workload == "functional" else bank["shift"]["cells_w"]
                handle.write(f"u_bank{i} {watts:.6e}\n")
        copy_files[workload] = path
    top = {}
    try:
        top["functional"] = drop("ceiba_spm", "functional", snapshots["ceiba_spm"], args.work, BUMPS=args.bumps,
                                 COPY_POWER=copy_files["functional"],
                                 ACTIVITY=activity["activity"]["busy/ceiba_spm"]["file"])
        top["shift"] = drop("ceiba_spm", "shift", snapshots["ceiba_spm"], args.work, BUMPS=args.bumps,
                            COPY_POWER=copy_files["shift"])
    except RuntimeError as error:
        sys.exit(str(error))
    worst["ceiba_spm"] = instances("ceiba_spm", top, args.work, args.top_db)

    # VERDICT
    lines = [f"spm_bank: database {args.bank_db} ({bank['shift']['stage']}), parasitics {bank['shift']['parasitics']}, "
             f"functional activity of {busiest}, fed on its M6 pins",
             f"ceiba_spm: database {args.top_db} ({top['shift']['stage']}), parasitics {top['shift']['parasitics']}, "
             f"fed at the bumps of {args.bumps}",
             "every instance at 1.25 times its power; drops in % of 0.63 V"]
    passed = True
    table = {}
    spots = {}
    for workload in ("functional", "shift"):
        for net in ("VDD", "VSS"):
            row = {}
            for level, result in (("spm_bank", bank[workload]), ("ceiba_spm", top[workload])):
                pct = 100.0 * result["rails"][net]["drop_v"] / SUPPLY_V
                ok = pct <= LIMIT_PCT[level]
                passed &= ok
                row[level] = pct
                lines.append(f"{workload:10s} {net} {level:9s} {pct:6.3f}% of at most {LIMIT_PCT[level]:.2f}% "
                             f"(power {result['rails'][net]['total_w'] * 1e3:.2f} mW) {'PASS' if ok else 'FAIL'}")
                spot = worst[level][workload][net]
                lines.append(f"{'':14s} worst instance {spot['instance']} {spot['drop_mv']:.3f} mV "
                             f"({spot['drop_pct']:.3f}%) at ({spot['x_um']:.2f}, {spot['y_um']:.2f}) um")
                spots.setdefault(f"{workload}/{net}", {})[level] = spot
            total = row["spm_bank"] + row["ceiba_spm"]
            ok = total <= TOTAL_PCT
            passed &= ok
            lines.append(f"{workload:10s} {net} together {total:6.3f}% of at most {TOTAL_PCT:.2f}% {'PASS' if ok else 'FAIL'}")
            table[f"{workload}/{net}"] = dict(row, total=total)
    if "estimated" in bank["shift"]["parasitics"] + top["shift"]["parasitics"]:
        lines.append("note: wires estimated from placement, so these figures are estimates")
    pictures = {level: os.path.join(args.work, f"ir_{level}.png") for level in ("spm_bank", "ceiba_spm")}
    lines.append("functional drop maps: " + ", ".join(pictures.values()))
    lines.append("PASS" if passed else "FAIL")
    with open(os.path.join(args.work, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.work, "result.json"), "w") as handle:
        json.dump({"drops_pct": table, "worst_instances": spots, "pictures": pictures, "passed": passed}, handle,
                  indent=1)
    print("\n".join(lines))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()

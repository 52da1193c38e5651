import argparse
import os
import re
import sys

FIELDS = {
    "unannotated": int,
    "unloaded": int,
    "partially_unannotated": int,
    "setup_ps": float,
    "setup_tns_ps": float,
    "setup_failing": int,
    "hold_ps": float,
    "hold_tns_ps": float,
    "hold_failing": int,
}


def read_result(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"(\w+) (\S+)$", line.strip())
            if not found:
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            values[found.group(1)] = found.group(2)
    missing = [name for name in FIELDS if name not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return {name: kind(values[name]) for name, kind in FIELDS.items()}


def last_error(log):
    if not os.path.isfile(log):
        return f"no log {log}"
    errors = [line.strip() for line in open(log, errors="replace") if re.match(r"\s*Error", line)]
    return errors[-1] if errors else f"no result, see {log}"


def main():
    parser = argparse.ArgumentParser(description="Collect the flat timing sessions of one level.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--unannotated", type=int, required=True, help="most unannotated drivers allowed")
    parser.add_argument("--inputs", nargs="+", default=[], help="files read, for the report's header")
    arguments = parser.parse_args()

    lines = [f"Flat timing of {arguments.level}"] + [f"  input {name}" for name in arguments.inputs]
    lines += [f"Slack in ps. At most {arguments.unannotated} drivers with a load may lack parasitics in a session.", ""]
    lines.append(f"{'mode':8} {'corner':6} {'setup':>9} {'TNS':>11} {'failing':>7} "
                 f"{'hold':>9} {'TNS':>11} {'failing':>7} {'unannotated':>11} {'partial':>7} {'no load':>7}")
    faults = []
    paths = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{arguments.level}_{mode}_{corner}"
            prefix = os.path.join(arguments.work, name)
            try:
                result = read_result(prefix + ".txt")
            except (OSError, ValueError) as error:
                detail = last_error(prefix + ".log") if isinstance(error, OSError) else str(error)
                faults.append(f"{mode} {corner}: {detail}")
                lines.append(f"{mode:8} {corner:6} {'no result':>9}")
                continue
            lines.append(f"{mode:8} {corner:6} {result['setup_ps']:9.1f} {result['setup_tns_ps']:11.1f} "
                         f"{result['setup_failing']:7d} {result['hold_ps']:9.1f} {result['hold_tns_ps']:11.1f} "
                         f"{result['hold_failing']:7d} {result['unannotated']:11d} "
                         f"{result['partially_unannotated']:7d} {result['unloaded']:7d}")
            if result["setup_ps"] < 0:
                faults.append(f"{mode} {corner}: setup {result['setup_ps']:.1f} ps on "
                              f"{result['setup_failing']} endpoints")
            if result["hold_ps"] < 0:
                faults.append(f"{mode} {corner}: hold {result['hold_ps']:.1f} ps on "
                              f"{result['hold_failing']} endpoints")
            loose = result["unannotated"] + result["partially_unannotated"]
            if loose > arguments.unannotated:
                faults.append(f"{mode} {corner}: {result['unannotated']} unannotated and "
                              f"{result['partially_unannotated']} partially unannotated drivers, "
                              f"at most {arguments.unannotated} together (list in {prefix}.unannotated.txt)")
            if os.path.isfile(prefix + ".paths.rpt"):
                paths.append(open(prefix + ".paths.rpt").read())
            else:
                faults.append(f"{mode} {corner}: no path report")

    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"flat timing {arguments.level}: {verdict}")
    report = os.path.join(arguments.work, f"{arguments.level}_report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n\n" + "\n".join(paths))
    print("\n".join(lines))
    print(f"report: {report}")
    sys.exit(1 if faults else 0)


main()

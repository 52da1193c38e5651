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


def read_paths(path, fields):
    rows = []
    with open(path) as handle:
        for line in handle:
            values = line.rstrip("\n").split("\t")
            if len(values) != len(fields):
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            row = dict(zip(fields, values))
            try:
                for name in ("flat", "views"):
                    if name in row:
                        row[name] = float(row[name])
            except ValueError:
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            if row["check"] not in ("setup", "hold"):
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            rows.append(row)
    return rows


def compare_views(arguments):
    lines = [f"Worst {arguments.views_paths} endpoints through partition pins in {arguments.views_mode} mode, "
             f"flat and with each copy read as its timing model. Slack in ps, difference is views minus flat.", ""]
    faults = []
    rows = []
    for corner in arguments.corners:
        crossing = os.path.join(arguments.work, f"{arguments.level}_{arguments.views_mode}_{corner}")
        views = os.path.join(arguments.work, f"{arguments.level}_views_{arguments.views_mode}_{corner}")
        try:
            listed = read_paths(crossing + ".crossing.txt", ["check", "flat", "startpoint", "endpoint", "pins"])
        except (OSError, ValueError) as error:
            detail = last_error(crossing + ".log") if isinstance(error, OSError) else str(error)
            faults.append(f"{corner}: no path list, {detail}")
            continue
        try:
            timed = read_paths(views + ".txt", ["check", "flat", "views", "startpoint", "endpoint", "pins"])
        except (OSError, ValueError) as error:
            detail = last_error(views + ".log") if isinstance(error, OSError) else str(error)
            faults.append(f"{corner}: no views result, {detail}")
            continue
        if len(listed) != arguments.views_paths:
            faults.append(f"{corner}: {len(listed)} paths listed, {arguments.views_paths} wanted")
        keys = ("check", "flat", "startpoint", "endpoint", "pins")
        results = {tuple(row[key] for key in keys): row for row in timed}
        matched = []
        for path in listed:
            found = results.pop(tuple(path[key] for key in keys), None)
            if found is None:
                faults.append(f"{corner}: {path['check']} path to {path['endpoint']} not timed through the views")
                continue
            matched.append(dict(found, corner=corner, difference=found["views"] - found["flat"]))
        for key in results:
            faults.append(f"{corner}: views result for {key[3]} is not on the path list")
        if len(matched) == len(listed) and not results:
            rows += matched

    headings = ["endpoint", "startpoint", "partition pin", "corner", "check", "flat", "views", "difference"]
    cells = [[row["endpoint"], row["startpoint"], row["pins"], row["corner"], row["check"],
              f"{row['flat']:.1f}", f"{row['views']:.1f}", f"{row['difference']:.1f}"] for row in rows]
    widths = [max(len(line[column]) for line in [headings] + cells) for column in range(len(headings))]
    for line in [headings] + cells:
        lines.append(" ".join(value.ljust(width) if column < 5 else value.rjust(width)
                              for column, (value, width) in enumerate(zip(line, widths))))

    lines.append("")
    for corner in arguments.corners:
        for check in ("setup", "hold"):
            group = [row for row in rows if row["corner"] == corner and row["check"] == check]
            if not group:
                continue
            worst = max(group, key=lambda row: abs(row["difference"]))
            lines.append(f"largest difference {corner} {check}: {worst['difference']:.1f} ps "
                         f"(flat {worst['flat']:.1f}, views {worst['views']:.1f}) at {worst['endpoint']} "
                         f"through {worst['pins']}")
    lines.extend(f"FAIL views {fault}" for fault in faults)
    lines.append(f"views comparison {arguments.level}: {'FAIL' if faults else f'{len(rows)} paths timed'}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Collect the flat timing sessions of one level.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--unannotated", type=int, required=True, help="most unannotated drivers allowed")
    parser.add_argument("--inputs", nargs="+", default=[], help="files read, for the report's header")
    parser.add_argument("--views-mode", help="mode whose partition pin paths are timed through the views")
    parser.add_argument("--views-paths", type=int, default=0, help="paths listed at each corner")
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
    if arguments.views_mode:
        compared, missed = compare_views(arguments)
        lines += [""] + compared
        faults += missed
    report = os.path.join(arguments.work, f"{arguments.level}_report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n\n" + "\n".join(paths))
    print("\n".join(lines))
    print(f"report: {report}")
    sys.exit(1 if faults else 0)


main()

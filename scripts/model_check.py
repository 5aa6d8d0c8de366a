#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = [
    ("stream in", re.compile(r"^s_axis_(tdata\[\d+\]|tvalid|tuser)$")),
    ("tx_on", re.compile(r"^tx_on$")),
    ("edge word out", re.compile(r"^edge_(code|suppress)\[\d+\]$")),
    ("s_axis_tready", re.compile(r"^s_axis_tready$")),
]


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


# WRAPPER

def wrapper(netlist, output):
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+pec\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{netlist}: no module pec")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M)
    if not declarations:
        sys.exit(f"{netlist}: no port declarations in module pec")
    lines = []
    names = []
    for direction, width, listed in declarations:
        for name in (word.strip() for word in listed.split(",")):
            lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
            names.append(name)
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    with open(output, "w") as handle:
        handle.write(f"module pec_model_top ({', '.join(names)});\n")
        handle.write("\n".join(lines) + "\n\n")
        handle.write(f"  pec u_pec (\n{connections}\n  );\nendmodule\n")
    print(f"wrapper: {len(names)} ports of pec in {output}")


# COMPARISON

def read_rows(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "kind", "transition", "clock", "ps"]:
            sys.exit(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            key = (row["port"], row["kind"], row["transition"], row["clock"])
            if key in rows:
                sys.exit(f"{path}: {key} is listed twice")
            rows[key] = row["ps"]
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def compare(pairs, tolerance, report):
    failures = []
    table = []
    for label, flat_path, model_path in pairs:
        flat = read_rows(flat_path)
        model = read_rows(model_path)
        worst = {}
        for key in sorted(set(flat) | set(model)):
            port, kind, transition, clock = key
            group = group_of(port)
            if group is None:
                failures.append(f"{label}: port {port} is in no group")
                continue
            if key not in flat or key not in model:
                where = "flat" if key not in model else "model"
                failures.append(f"{label}: {port} {kind} {transition} {clock} only in the {where} timing")
                continue
            if (flat[key] == "none") != (model[key] == "none"):
                failures.append(f"{label}: {port} {kind} {transition}: flat {flat[key]}, model {model[key]}")
                continue
            if flat[key] == "none":
                worst.setdefault((group, kind), None)
                continue
            difference = float(model[key]) - float(flat[key])
            entry = (abs(difference), difference, port, transition, float(flat[key]), float(model[key]))
            if worst.get((group, kind)) is None or entry > worst[(group, kind)]:
                worst[(group, kind)] = entry
            if abs(difference) > tolerance:
                failures.append(f"{label}: {port} {kind} {transition}: model {model[key]} ps, flat {flat[key]} ps, "
                                f"difference {difference:+.2f} ps beyond {tolerance} ps")
        for (group, kind), entry in sorted(worst.items()):
            if entry is None:
                table.append([label, group, kind, "no path", "", "", "", ""])
            else:
                _, difference, port, transition, flat_value, model_value = entry
                table.append([label, group, kind, port, transition, f"{flat_value:.2f}", f"{model_value:.2f}",
                              f"{difference:+.2f}"])

    header = ["mode corner", "ports", "arc", "worst port", "edge", "flat ps", "model ps", "model - flat ps"]
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + table]
    largest = max((abs(float(row[7])) for row in table if row[7]), default=0.0)
    lines.append(f"largest difference {largest:.2f} ps, tolerance {tolerance} ps")
    for message in failures:
        lines.append(f"FAIL: {message}")
    lines.append(f"model_check: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    text = "\n".join(lines) + "\n"
    if report:
        Path(report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare pec's Liberty models with its flat port timing.")
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper", help="a top that holds one pec model instance")
    make_wrapper.add_argument("netlist")
    make_wrapper.add_argument("-o", "--output", required=True)
    make_compare = commands.add_parser("compare", help="compare flat and model tables")
    make_compare.add_argument("--pair", nargs=3, action="append", required=True,
                              metavar=("LABEL", "FLAT", "MODEL"))
    make_compare.add_argument("--tolerance", type=float, required=True, help="ps")
    make_compare.add_argument("--report")
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args.netlist, args.output)
        return 0
    return compare(args.pair, args.tolerance, args.report)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Die and core outline of pec from its synthesized netlist."""

import argparse
import glob
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    r"^\s*(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\(",
    re.M | re.S,
)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def module_cells(netlist):
    with open(netlist) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        body = body[body.find(";") + 1:]
        cells = {}
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                master = found.group(1).lstrip("\\")
                cells[master] = cells.get(master, 0) + 1
        modules[name] = cells
    return modules


def flat_count(modules, top):
    counts = {}

    def visit(module, factor):
        for master, number in modules[module].items():
            if master in modules:
                visit(master, factor * number)
            else:
                counts[master] = counts.get(master, 0) + factor * number

    visit(top, 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pec")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=1.4, help="width over height")
    parser.add_argument("--margin", type=float, default=2.16, help="die to core, um")
    parser.add_argument("--write", help="file for the make variables")
    args = parser.parse_args()
    if not os.path.exists(args.netlist):
        sys.exit("floorplan_size.py: no netlist at %s" % args.netlist)

    sizes = lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    counts = flat_count(module_cells(args.netlist), args.top)

    missing = sorted(master for master in counts if master not in sizes)
    if missing:
        sys.exit("no LEF size for " + ", ".join(missing))

    cell_area = 0.0
    macro_area = 0.0
    scan_area = 0.0
    flops = 0
    for master, number in counts.items():
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += number * width * height
            continue
        cell_area += number * width * height
        twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if twin:
            scan_width, scan_height = sizes["SDFHx%s_ASAP7_75t_%s" % twin.groups()]
            scan_area += number * (scan_width * scan_height - width * height)
            flops += number

    core_area = (cell_area + scan_area + macro_area) / args.utilization
    height = round(math.sqrt(core_area / args.aspect) / ROW_HEIGHT) * ROW_HEIGHT
    width = math.ceil(core_area / height / SITE_WIDTH) * SITE_WIDTH
    margin = args.margin
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)

    lines = [
        "# cells %.1f um2, scan %.1f um2 (%d flops), macros %.1f um2, utilization %.2f"
        % (cell_area, scan_area, flops, macro_area, args.utilization),
        "export DIE_AREA = %.3f %.3f %.3f %.3f" % die,
        "export CORE_AREA = %.3f %.3f %.3f %.3f" % core,
    ]
    if args.write:
        with open(args.write, "w") as out:
            out.write("\n".join(lines) + "\n")
    print(" ".join("%.3f" % value for value in die + core))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the routed DEF of pec to its routing layers, pin sides, utilization and aspect ratio."""

import argparse
import os
import re
import sys

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
ASPECT = 1.4
ASPECT_TOLERANCE = 0.03                                 # relative
LANES = 3
EAST_PORTS = re.compile(r"^(edge_code|edge_suppress)\[(\d+)\]$")
FILL = re.compile(r"^(FILLER|DECAP)")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}


# LEF
def read_lef(paths):
    sizes = {}
    sites = {}
    via_layers = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
        for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            via_layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
    return sizes, sites, via_layers


# DEF
def statements(lines):
    buffer = []
    for line in lines:
        if line.startswith("END ") and not buffer:
            yield line
            continue
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path, via_layers):
    design = {"rows": [], "components": [], "pins": {}, "layer_use": {}, "via_use": {}, "high": []}
    section = None
    with open(path) as stream:
        for statement in statements(stream):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and section is None:
                section = words[0]
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif section == "VIAS":
                layers = set(re.findall(r"\+ RECT (\S+)", statement))
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                if match:
                    layers |= set(match.groups())
                via_layers[words[1]] = layers
            elif section == "COMPONENTS":
                design["components"].append((words[1], words[2]))
            elif section == "PINS":
                read_pin(design, words)
            elif section == "NETS":
                read_net(design, words, via_layers)
    return design


def read_pin(design, words):
    name = words[1]
    net = words[words.index("NET") + 1] if "NET" in words else name
    if "SPECIAL" in words:
        return
    if "LAYER" not in words:
        return
    index = words.index("LAYER")
    layer = words[index + 1]
    left, right = int(words[index + 3]), int(words[index + 7])
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            x, y = int(words[index + 2]), int(words[index + 3])
            design["pins"][name.replace("\\", "")] = (x + left, x + right, y, layer, net)


def read_net(design, words, via_layers):
    name = words[1]
    for index, word in enumerate(words):
        if word in ROUTE_KEYWORDS and index + 1 < len(words):
            layer = words[index + 1]
            design["layer_use"][layer] = design["layer_use"].get(layer, 0) + 1
            if layer not in SIGNAL_LAYERS:
                design["high"].append(f"{name}: wire on {layer}")
        elif word in via_layers:
            for layer in via_layers[word]:
                design["via_use"][word] = design["via_use"].get(word, 0) + 1
                if layer.startswith("M") and layer not in SIGNAL_LAYERS:
                    design["high"].append(f"{name}: via {word} reaches {layer}")
                    break


# CHECKS
def check_layers(design):
    print("signal wire segments by layer: " +
          ", ".join(f"{layer} {count}" for layer, count in sorted(design["layer_use"].items())))
    for line in design["high"][:10]:
        print(f"  {line}")
    ok = not design["high"]
    print(f"routing layers: {len(design['high'])} signal wires or vias above M7 {'PASS' if ok else 'FAIL'}")
    return ok


def check_pins(design):
    xmin, ymin, xmax, ymax = design["die"]
    wrong = []
    lanes = {lane: [] for lane in range(LANES)}
    for name, (left, right, y, layer, net) in sorted(design["pins"].items()):
        east = EAST_PORTS.match(name)
        side = "east" if east else "west"
        if (right if east else left) != (xmax if east else xmin):
            wrong.append(f"{name} at ({left / design['dbu']}, {y / design['dbu']}) does not touch the {side} edge")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} is on {layer}")
        if east:
            bit = int(east.group(2))
            lane = bit // 24 if east.group(1) == "edge_code" else bit
            lanes[lane].append(y)
    for lane in range(LANES - 1):
        if lanes[lane] and lanes[lane + 1] and min(lanes[lane]) <= max(lanes[lane + 1]):
            wrong.append(f"lane {lane} pins are not all north of lane {lane + 1} pins")
    for line in wrong[:10]:
        print(f"  {line}")
    east_count = sum(len(pins) for pins in lanes.values())
    ok = not wrong and east_count == 75
    print(f"pin sides: {len(design['pins']) - east_count} west, {east_count} east, {len(wrong)} misplaced "
          f"{'PASS' if ok else 'FAIL'}")
    return ok


def check_area(design, sizes, sites):
    dbu = design["dbu"]
    rows = design["rows"]
    core_xmin = min(row[1] for row in rows) / dbu
    core_ymin = min(row[2] for row in rows) / dbu
    core_xmax = max(row[1] + row[3] * row[4] + (sites[row[0]][0] * dbu - row[4]) for row in rows) / dbu
    core_ymax = max(row[2] / dbu + sites[row[0]][1] for row in rows)
    width = core_xmax - core_xmin
    height = core_ymax - core_ymin
    missing = sorted({master for _, master in design["components"] if master not in sizes})
    if missing:
        print(f"area: no LEF size for {', '.join(missing[:5])} FAIL")
        return False

    cells = sum(sizes[master] for _, master in design["components"] if not FILL.match(master))
    macros = sum(sizes[master] for _, master in design["components"] if master.startswith("fakeram"))
    utilization = cells / (width * height)
    aspect = width / height
    ok = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    print(f"core: {width:.3f} x {height:.3f} um, {width * height:.0f} um2")
    print(f"utilization: {utilization * 100:.1f}% ({cells - macros:.0f} um2 of cells without fill, "
          f"{macros:.0f} um2 of SRAM)")
    print(f"aspect ratio: {aspect:.3f} (target {ASPECT} within {ASPECT_TOLERANCE * 100:.0f}%) "
          f"{'PASS' if ok else 'FAIL'}")
    return ok


def main():
    results = "build/flow/results/asap7/pec/base"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=f"{results}/6_final.def")
    parser.add_argument("--lef", action="append", help="default: the platform's technology, cell and SRAM LEFs")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef", "fakeram7_64x28.lef")]
    for path in [args.def_path] + lefs:
        if not os.path.isfile(path):
            print(f"ROUTED FAIL: {path} not found")
            return 1

    sizes, sites, via_layers = read_lef(lefs)
    design = read_def(args.def_path, via_layers)
    results = [check_layers(design), check_pins(design), check_area(design, sizes, sites)]
    print("ROUTED PASS" if all(results) else "ROUTED FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold a placed DEF of pec and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan_size  # noqa: E402

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
CHAINS = 16
TOP_SIGNAL_LAYER = 7
ORIENT_FLIPS_X = {"N": False, "FS": False, "FN": True, "S": True}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# LEF AND DEF
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|REGIONS|GROUPS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [tuple(int(v) for v in m.groups()) for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else "N",
        }

    pins = {}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[plain(name)] = {
            "name": name,
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else "",
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else None,
        }

    nets = {}
    layers = set()
    for statement in parts.get("NETS", []):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))

    regions = {}
    for statement in parts.get("REGIONS", []):
        name = statement.split()[1]
        points = [int(v) for v in re.findall(r"-?\d+", statement.split("+")[0].split(None, 2)[2])]
        regions[name] = [tuple(points[i:i + 4]) for i in range(0, len(points) - 3, 4)]
    groups = {}
    for statement in parts.get("GROUPS", []):
        words = statement.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", statement)
        groups[words[1]] = {"members": words[2:], "region": region.group(1) if region else None}

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "layers": layers, "regions": regions, "groups": groups}


def flow_settings(config, names, extra):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-s", "-f", os.path.join(flow_home, "Makefile"),
               "DESIGN_CONFIG=" + config] + extra + ["print-" + name for name in names]
    output = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    values = {}
    for line in output.stdout.splitlines():
        if ":" in line:
            key, value = line.split(":", 1)
            values[key.strip()] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit("cannot read flow settings %s: %s" % (missing, output.stderr.strip()[-400:]))
    return values


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print("%s  %s" % ("PASS" if ok else "FAIL", message))
        if not ok:
            self.failures += 1


def lane_of(name):
    name = plain(name).replace("/", ".")
    for pattern in (r"(?:^|\.)u_lane\[(\d)\]\.", r"(?:^|\.)g_lane\[(\d)\]\.u_lane\.", r"(?:^|\.)u_lane_?(\d)\."):
        found = re.search(pattern, name)
        if found:
            return int(found.group(1))
    return -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout (DEF)")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/synth/pec.v"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--make-arg", action="append", default=[], help="extra make variable for the flow settings")
    parser.add_argument("--after-tree", action="store_true",
                        help="layout from the clock tree on, whose placement regions have been released")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    masters = read_lef(glob.glob(os.path.join(lef_dir, "*.lef")))
    layout = read_def(args.def_file)
    settings = flow_settings(args.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X",
                                           "MACRO_ROWS_HALO_Y", "PEC_UTILIZATION", "CORE_AREA"],
                             ["SYNTH_NETLIST_FILES=" + args.netlist] + args.make_arg)
    report = Report()
    units = layout["units"]
    components = layout["components"]

    def micron(value):
        return value / units

    def box(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + round(width * units), y + round(height * units))

    # CONNECTIVITY
    connections = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            connections.setdefault(instance, {})[pin] = net

    def loads(net):
        return [(i, p) for i, p in layout["nets"].get(net, []) if i != "PIN"]

    def driver_of(net):
        for instance, pin in layout["nets"].get(net, []):
            if instance == "PIN":
                if layout["pins"][plain(pin)]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            master = masters[components[instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    # Repair and hold buffers can stand anywhere along a net, so the logic that drives an input is found by
    # following buffers and inverters back to the first other cell or port.
    def logic_driver_of(net):
        for _ in range(64):
            source = driver_of(net)
            if not source or source[0] == "PIN":
                return source
            master = components[source[0]]["master"]
            if not PASS_THROUGH.match(master):
                return source
            net = connections.get(source[0], {}).get("A")
            if net is None:
                return source
        return None

    def output_net(instance):
        master = masters[components[instance]["master"]]
        for pin, net in connections.get(instance, {}).items():
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return net
        return None

    # OUTLINE AND UTILIZATION
    core_area = [float(v) for v in settings["CORE_AREA"].split()]
    core = [round(v * units) for v in core_area]
    width = micron(core[2] - core[0])
    height = micron(core[3] - core[1])
    report.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 "core %.2f x %.2f um, aspect %.3f (target %.1f, long side east-west)" % (width, height, width / height, ASPECT))
    die = layout["die"]
    report.check(all(die[i] <= core[i] for i in (0, 1)) and all(die[i] >= core[i] for i in (2, 3)),
                 "core lies inside the die %s" % [micron(v) for v in die])

    counts = floorplan_size.flat_count(floorplan_size.module_cells(args.netlist), "pec")
    sizes = {name: master["size"] for name, master in masters.items()}
    planned = 0.0
    for master, number in counts.items():
        size = sizes[master]
        area = size[0] * size[1]
        twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if twin:
            scan = sizes["SDFHx%s_ASAP7_75t_%s" % twin.groups()]
            area = scan[0] * scan[1]
        planned += number * area
    utilization = planned / (width * height)
    report.check(float(settings["PEC_UTILIZATION"]) == UTILIZATION and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization at the floorplan %.3f (netlist with scan flops and macros over the core, target %.2f)" % (utilization, UTILIZATION))

    placed_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER"):
            continue
        placed_area += master["size"][0] * master["size"][1]
    print("INFO  placed utilization %.3f (cells, taps and macros over the core)" % (placed_area / (width * height)))

    unplaced = [name for name, c in components.items() if c["location"] is None]
    report.check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))

    # MACROS
    macros = [name for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")]
    report.check(len(macros) == 9, "nine SRAM macros (%d found)" % len(macros))
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    grid = units // 1000
    outside, off_grid, crowded, intruders = [], [], [], []
    for name in macros:
        x0, y0, x1, y1 = box(name)
        if not (x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3]):
            outside.append(plain(name))
        if x0 % grid or y0 % grid:
            off_grid.append(plain(name))
        for other in macros:
            a = box(other)
            if other > name and not (a[2] + halo_x <= x0 or a[0] >= x1 + halo_x or a[3] + halo_y <= y0 or a[1] >= y1 + halo_y):
                crowded.append("%s/%s" % (plain(name), plain(other)))
        for cell, component in components.items():
            if masters[component["master"]]["class"].startswith("BLOCK") or component["location"] is None:
                continue
            c = box(cell)
            if c[2] > x0 - halo_x and c[0] < x1 + halo_x and c[3] > y0 - halo_y and c[1] < y1 + halo_y:
                intruders.append(plain(cell))
        print("INFO  %-50s %-2s %8.3f %8.3f" % (plain(name), components[name]["orient"], micron(x0), micron(y0)))
    report.check(not outside, "macros inside the core %s" % outside)
    report.check(not off_grid, "macros on the manufacturing grid %s" % off_grid)
    report.check(not crowded, "macro halos do not overlap other macros %s" % crowded)
    report.check(not intruders, "halos of %.2f x %.2f um free of cells (%d inside%s)"
                 % (micron(halo_x), micron(halo_y), len(intruders), ", first " + intruders[0] if intruders else ""))

    # MACRO ORIENTATION
    # The pin column is on the master's west edge, so N and FS face west.
    wrong = []
    for name in macros:
        master = masters[components[name]["master"]]
        x0, y0, x1, y1 = box(name)
        faces_east = ORIENT_FLIPS_X.get(components[name]["orient"], False)
        drivers = []
        for pin, net in connections.get(name, {}).items():
            if master["pins"].get(pin, {}).get("direction") != "INPUT" or pin == "clk":
                continue
            source = logic_driver_of(net)
            if source and source[0] != "PIN" and components[source[0]]["location"]:
                drivers.append(box(source[0]))
        if not drivers:
            wrong.append(plain(name))
            continue
        centre = sum((d[0] + d[2]) / 2 for d in drivers) / len(drivers)
        logic_east = centre > (x0 + x1) / 2
        if logic_east != faces_east:
            wrong.append(plain(name))
    report.check(not wrong, "macro pins face the logic on their inputs %s" % wrong)

    # PINS
    west_x, east_x = die[0], die[2]
    band = (core[3] - core[1]) / 3
    wrong_side, wrong_band, wrong_layer = [], [], []
    count = {"west": 0, "east": 0}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"]
        side = "east" if name.startswith("edge_") else "west"
        count[side] += 1
        edge = east_x if side == "east" else west_x
        if abs(x - edge) > 5 * units:
            wrong_side.append(name)
        if side == "east":
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            lane = bit // 24 if name.startswith("edge_code") else bit
            top = core[3] - lane * band
            if not top - band <= y <= top:
                wrong_band.append(name)
        if not (pin["layer"].startswith("M") and int(pin["layer"][1:]) <= TOP_SIGNAL_LAYER):
            wrong_layer.append(name)
    report.check(not wrong_side, "%d ports on the west edge, %d edge word ports on the east edge %s"
                 % (count["west"], count["east"], wrong_side[:8]))
    report.check(not wrong_band, "edge word ports in lane order, each in its lane's band %s" % wrong_band[:8])
    report.check(not wrong_layer, "ports on M1 to M7 %s" % wrong_layer[:8])
    unplaced_pins = [n for n, p in layout["pins"].items() if p["location"] is None and p["use"] not in ("POWER", "GROUND")]
    report.check(not unplaced_pins, "every port is placed (%d not)" % len(unplaced_pins))
    clock = layout["pins"].get("clk_core")
    if clock:
        middle = (core[1] + core[3]) / 2
        report.check(abs(clock["location"][1] - middle) <= 0.1 * (core[3] - core[1]),
                     "clk_core at the middle of the west edge (%.2f um from it)" % micron(abs(clock["location"][1] - middle)))

    # REGIONS
    region_names = {"input", "lane0", "lane1", "lane2", "output"}
    if args.after_tree:
        report.check(not layout["regions"],
                     "placement regions released before the clock tree (%d left)" % len(layout["regions"]))
        print("INFO  region membership is not checked after the clock tree")
    found = {name for name in layout["regions"]}
    if not args.after_tree:
        report.check({"pec_" + name for name in region_names} <= found, "placement regions %s" % sorted(found))
    for group, contents in layout["groups"].items():
        boxes = layout["regions"].get(contents["region"], [])
        outside = []
        for member in contents["members"]:
            if member not in components or components[member]["location"] is None:
                continue
            x, y = components[member]["location"]
            if not any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                outside.append(member)
        report.check(not outside, "%s: %d cells, %d outside the region" % (group, len(contents["members"]), len(outside)))

    # SCAN CHAINS
    def clock_ports(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        source = driver_of(net)
        if source is None:
            return set()
        if source[0] == "PIN":
            return {plain(source[1])}
        instance = source[0]
        master_name = components[instance]["master"]
        sequential = re.match(r"^(DFF|SDF|ICG|DHL|DLL)", master_name)
        ports = set()
        for pin, input_net in connections.get(instance, {}).items():
            if masters[master_name]["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            if sequential and pin != "CLK":
                continue
            ports |= clock_ports(input_net, seen)
        return ports

    def step(net, chain, taken):
        # Next scan flop or the chain's own scan_out, through shift-path buffers.
        frontier, seen = [net], set()
        for _ in range(8):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in layout["nets"].get(current, []):
                    if instance == "PIN" and plain(pin) == "scan_out[%d]" % chain:
                        return "end"
                for instance, pin in loads(current):
                    if pin == "SI" and components[instance]["master"].startswith("SDF") and instance not in taken:
                        return instance
                for instance, pin in loads(current):
                    if PASS_THROUGH.match(components[instance]["master"]):
                        following.append(output_net(instance))
            frontier = [n for n in following if n]
        return None

    flops = [name for name, c in components.items() if re.match(r"^(DFF|SDF)", c["master"])]
    plain_flops = [name for name in flops if not components[name]["master"].startswith("SDF")]
    report.check(not plain_flops, "every flop is a scan flop (%d are not%s)"
                 % (len(plain_flops), ", first " + plain(plain_flops[0]) if plain_flops else ""))
    dfe = {name for name in flops if "clk_dfe" in clock_ports(connections[name].get("CLK"), set())}
    core_count = len(flops) - len(dfe)

    on_chain = set()
    lengths = {}
    for chain in range(CHAINS):
        port = layout["pins"].get("scan_in[%d]" % chain)
        out_port = layout["pins"].get("scan_out[%d]" % chain)
        if port is None or out_port is None:
            report.check(False, "scan_in[%d] and scan_out[%d] exist" % (chain, chain))
            continue
        net = port["net"]
        order = []
        reached = False
        while net:
            found = step(net, chain, on_chain | set(order))
            if found == "end":
                reached = True
                break
            if found is None:
                break
            order.append(found)
            net = connections[found].get("QN")
        report.check(reached, "chain %d runs from scan_in[%d] to scan_out[%d] (%d flops)" % (chain, chain, chain, len(order)))
        lengths[chain] = order
        on_chain.update(order)
        if order:
            report.check(not re.search(r"u_reset_sync", plain(order[-1])),
                         "chain %d does not end on a reset synchronizer (%s)" % (chain, plain(order[-1])))

    dfe_chains = [c for c, order in lengths.items() if order and set(order) <= dfe]
    report.check(len(dfe_chains) == 1 and set(lengths[dfe_chains[0]]) == dfe if dfe_chains else False,
                 "the %d clk_dfe flops form one chain of their own" % len(dfe))
    core_lengths = sorted(len(order) for c, order in lengths.items() if c not in dfe_chains)
    expected = sorted(core_count // (CHAINS - 1) + (1 if i < core_count % (CHAINS - 1) else 0) for i in range(CHAINS - 1))
    report.check(core_lengths == expected, "clk_core chain lengths %s (expected %s)"
                 % (sorted(set(core_lengths)), sorted(set(expected))))
    report.check(on_chain == set(flops), "every scan flop is on exactly one chain (%d of %d)" % (len(on_chain), len(flops)))

    enable_ok = 0
    for name in flops:
        net = connections.get(name, {}).get("SE")
        hops = 0
        inversions = 0
        while net and hops < 20:
            source = driver_of(net)
            if source and source[0] == "PIN":
                enable_ok += plain(source[1]) == "scan_en" and inversions % 2 == 0
                break
            if not source or not PASS_THROUGH.match(components[source[0]]["master"]):
                break
            inversions += components[source[0]]["master"].startswith("INV")
            net = connections[source[0]].get("A")
            hops += 1
    report.check(enable_ok == len(flops), "scan_en reaches every SE pin through buffers (%d of %d)" % (enable_ok, len(flops)))

    # ROUTING LAYERS
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    layer_ok = all(re.match(r"^M[1-7]$", v) for v in (low, high))
    report.check(layer_ok, "signal routing layers %s to %s within M1 to M7" % (low, high))
    above = sorted(layer for layer in layout["layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER)
    report.check(not above, "no signal wire above M7 in the layout (%s)" % (", ".join(above) or "none"))

    print("%d checks failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

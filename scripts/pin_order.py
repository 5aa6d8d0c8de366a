#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGE_ORDER = ["west", "north", "east", "south"]


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    with open(path) as handle:
        in_pins = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            if words[0] == "-":
                pin = {"port": words[1], "direction": "", "use": "SIGNAL", "layer": "", "location": None}
                pins.append(pin)
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1].lower()
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER" and not pin["layer"]:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA ahead of PINS")
    return units, die, pins


# Each port's group along its edge and its bit within the group. Lane k sends its rising edge on
# edge_code[24k+11:24k] (converter 2k) and its falling edge on edge_code[24k+23:24k+12] (converter 2k+1).
def group_of(port):
    name, _, index = port.partition("[")
    bit = int(index.rstrip("]")) if index else 0
    if name == "edge_code":
        lane, offset = divmod(bit, 24)
        return f"lane{lane} {'fall' if offset >= 12 else 'rise'}", offset % 12
    if name == "edge_suppress":
        return f"lane{bit} suppress", 0
    if name.startswith("s_axis_"):
        return "stream", bit
    if name in ("scan_in", "scan_out"):
        return "scan", bit
    if name in ("clk_core", "clk_dfe", "scan_clk"):
        return "clock", 0
    if name in ("rst_core_n", "rst_dfe_n"):
        return "reset", 0
    if name in ("test_mode", "scan_en"):
        return "test", 0
    return "control", 0


def edge_of(location, die):
    x, y = location
    distances = {
        "west": x - die[0],
        "east": die[2] - x,
        "south": y - die[1],
        "north": die[3] - y,
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a DEF in order along each edge.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)

    # Supply pins are straps over the whole block, not edge pins, so they are left out.
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            sys.exit(f"{args.def_file}: pin {pin['port']} is not placed")
        rows.append(dict(pin, edge=edge_of(pin["location"], die)))

    # West and east run from north to south, north and south from west to east.
    def order(row):
        x, y = row["location"]
        along = -y if row["edge"] in ("west", "east") else x
        return (EDGE_ORDER.index(row["edge"]), along)

    rows.sort(key=order)
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um", "group", "bit"])
        for row in rows:
            x, y = row["location"]
            group, bit = group_of(row["port"])
            writer.writerow([row["port"], row["direction"], row["edge"], row["layer"],
                             f"{x / units:.3f}", f"{y / units:.3f}", group, bit])

    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGE_ORDER}
    print(f"{len(rows)} signal pins: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGE_ORDER))

    # Runs of one group along each edge, in the order of the table.
    runs = []
    for row in rows:
        group = group_of(row["port"])[0]
        if runs and runs[-1][0] == row["edge"] and runs[-1][1] == group:
            runs[-1][2].append(row)
        else:
            runs.append((row["edge"], group, [row]))
    for edge, group, members in runs:
        first, last = members[0], members[-1]
        print(f"{edge} {group}: {len(members)} pins, {first['port']} to {last['port']}, "
              f"y {first['location'][1] / units:.3f} to {last['location'][1] / units:.3f} um")


if __name__ == "__main__":
    main()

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
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            x, y = row["location"]
            writer.writerow([row["port"], row["direction"], row["edge"], row["layer"],
                             f"{x / units:.3f}", f"{y / units:.3f}"])

    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGE_ORDER}
    print(f"{len(rows)} signal pins: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGE_ORDER))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import filecmp
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# REFERENCE PORTS

def read_def(path):
    units = None
    die = None
    ports = {}
    with open(path) as handle:
        in_pins = False
        name = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (corners[2] - corners[0], corners[3] - corners[1])
            elif words[0] == "PINS":
                in_pins = True
                continue
            if not in_pins:
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                name = words[1]
                ports[name] = {"use": "SIGNAL", "layer": None}
            for index, word in enumerate(words):
                if word == "USE":
                    ports[name]["use"] = words[index + 1]
                elif word == "LAYER" and ports[name]["layer"] is None:
                    ports[name]["layer"] = words[index + 1]
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return ports, (die[0] / units, die[1] / units)


def sdc_clocks(path):
    return re.findall(r"create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", Path(path).read_text())


# LEF

def check_lef(path, ports, die):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not check(macro and macro.group(1) == "pec", f"{path}: no MACRO pec"):
        return
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    check(size and abs(float(size.group(1)) - die[0]) < 1e-3 and abs(float(size.group(2)) - die[1]) < 1e-3,
          f"{path}: SIZE differs from the die ({die[0]} x {die[1]} um)")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pins[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
    for port, info in ports.items():
        if not check(port in pins, f"{path}: port {port} is not a PIN"):
            continue
        check(info["layer"] in pins[port], f"{path}: PIN {port} has no shape on {info['layer']}")
    for pin in sorted(set(pins) - set(ports)):
        check(False, f"{path}: PIN {pin} is not a port of the layout")
    for port, info in ports.items():
        if info["use"] in ("POWER", "GROUND") and port in pins:
            check(pins[port] == {"M9"}, f"{path}: supply PIN {port} is on {' '.join(sorted(pins[port]))}, not M9 alone")
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if check(obstructions, f"{path}: no OBS"):
        layers = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1))))
        print(f"lef: {len(pins)} pins, obstructions on {' '.join(layers)}")


# NETLIST

def check_netlist(path, ports):
    text = Path(path).read_text()
    module = re.search(r"^module\s+pec\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not check(module, f"{path}: no module pec"):
        return
    declared = set()
    for _, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                declared.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                declared.add(name)
    signals = {port for port, info in ports.items() if info["use"] not in ("POWER", "GROUND")}
    for port in sorted(signals - declared):
        check(False, f"{path}: port {port} is missing")
    physical = [line.split()[0] for line in module.group(2).splitlines() if PHYSICAL_ONLY.match(line)]
    check(not physical, f"{path}: {len(physical)} physical-only instances, such as {physical[:1]}")
    print(f"netlist: {len(declared)} port bits, {len(physical)} physical-only instances")


# PIN TABLE

def check_pin_table(path, ports):
    lines = Path(path).read_text().splitlines()
    check(lines and lines[0] == "port,direction,edge,layer,x_um,y_um,group,bit", f"{path}: unexpected header")
    rows = [line.split(",") for line in lines[1:]]
    listed = {row[0] for row in rows}
    signals = {port for port, info in ports.items() if info["use"] not in ("POWER", "GROUND")}
    for port in sorted(signals - listed):
        check(False, f"{path}: port {port} is missing")
    check(len(rows) == len(listed), f"{path}: a port is listed twice")

    # East edge, north to south: per lane the falling code, the rising code, each from bit 11 down, and the
    # suppress bit, lane 0 first.
    expected = []
    for lane in range(3):
        for offset in range(23, -1, -1):
            expected.append(f"edge_code[{24 * lane + offset}]")
        expected.append(f"edge_suppress[{lane}]")
    east = [row[0] for row in rows if len(row) > 2 and row[2] == "east"]
    if east != expected:
        first = next((index for index, (a, b) in enumerate(zip(east, expected)) if a != b), min(len(east), 75))
        check(False, f"{path}: east edge out of order at position {first}: "
                     f"{east[first] if first < len(east) else 'end'} where {expected[first]} belongs")
    print(f"pins: {len(rows)} rows, {len(east)} on the east edge")


# LIBERTY

def read_back(libraries, expected, clocks):
    # One session for each file: OpenSTA takes cells of one name in several files for corners of one
    # library and warns about every arc that they do not share.
    for mode, corner, path in libraries:
        name = f"pec_{mode}_{corner}"
        script = (f"read_liberty {path}\n"
                  f"foreach pin [get_lib_pins -of_objects [get_lib_cells {name}/pec]] "
                  f"{{ puts \"PIN [get_name $pin] [get_property $pin is_clock]\" }}\n")
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
            handle.write(script)
            handle.flush()
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                    capture_output=True, text=True)
        output = result.stdout + result.stderr
        check(result.returncode == 0, f"{path}: OpenSTA stopped reading it: {output[-300:]}")
        for line in output.splitlines():
            if line.startswith(("Error", "Warning")):
                check(False, f"{path}: {line}")
        pins = {}
        for line in output.splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "PIN":
                pins[words[1]] = words[2] == "1"
        for port in sorted(expected - set(pins)):
            check(False, f"{path}: port {port} is missing after read-back")
        for clock in clocks[mode]:
            check(pins.get(clock), f"{path}: {clock} is not a clock pin")
        print(f"liberty {name}: read back, {len(expected & set(pins))} ports, "
              f"clocks {' '.join(pin for pin in sorted(pins) if pins[pin])}")


def table_values(text, kind, attribute):
    values = []
    for block in re.split(r"\btiming\s*\(\s*\)", text)[1:]:
        found = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
        if not found or found.group(1) != kind:
            continue
        for table in re.findall(attribute + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", block, re.S):
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table)]
    return values


def check_corners(libraries):
    figures = {}
    for mode, corner, path in libraries:
        text = Path(path).read_text()
        clock_to_output = table_values(text, "rising_edge", "cell_rise") + \
            table_values(text, "rising_edge", "cell_fall")
        insertion = table_values(text, "max_clock_tree_path", "cell_rise")
        if check(clock_to_output and insertion, f"{path}: no clock-to-output or clock tree arcs"):
            figures[mode, corner] = (max(clock_to_output), max(insertion))
    for mode in MODES:
        if not all((mode, corner) in figures for corner in CORNERS):
            continue
        for index, label in enumerate(["clock-to-output", "clock insertion"]):
            slow, typical, fast = (figures[mode, corner][index] for corner in CORNERS)
            check(fast < typical < slow,
                  f"{mode}: {label} is not ordered FF < TT < SS ({fast:.1f}, {typical:.1f}, {slow:.1f} ps)")
            print(f"corners {mode}: worst {label} SS {slow:.1f} ps, TT {typical:.1f} ps, FF {fast:.1f} ps")


# PARASITICS

def check_spef(path, signals):
    nets = 0
    ports = set()
    names = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                check(words[1] == '"pec"', f"{path}: design is {words[1]}, not pec")
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = None
                nets += 1
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    check(nets > 0, f"{path}: no nets")
    for port in sorted(signals - ports):
        check(False, f"{path}: port {port} is missing")
    print(f"spef {Path(path).name}: {nets} nets, {len(ports & signals)} ports")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed layout.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="def_file", default="build/views/work/layout/6_final.def")
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()
    views = Path(args.views)

    libraries = [(mode, corner, views / f"pec_{mode}_{corner}.lib") for mode in MODES for corner in CORNERS]
    expected = ["pec.lef", "pec.v", "pec.gds", "pec_func.sdc", "pec_shift.sdc", "pec_pins.csv"] + \
        [f"pec_{corner}.spef" for corner in CORNERS] + [path.name for _, _, path in libraries]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    for name in missing:
        check(False, f"{views / name}: missing or empty")

    ports, die = read_def(args.def_file)
    signals = {port for port, info in ports.items() if info["use"] not in ("POWER", "GROUND")}
    print(f"layout: {len(ports)} ports ({len(signals)} signal), die {die[0]} x {die[1]} um")

    if (views / "pec.lef").is_file():
        check_lef(views / "pec.lef", ports, die)
    if (views / "pec.v").is_file():
        check_netlist(views / "pec.v", ports)
    if (views / "pec_pins.csv").is_file():
        check_pin_table(views / "pec_pins.csv", ports)
    for mode in MODES:
        if (views / f"pec_{mode}.sdc").is_file():
            check(filecmp.cmp(views / f"pec_{mode}.sdc", Path(args.constraints) / f"pec_{mode}.sdc", shallow=False),
                  f"{views}/pec_{mode}.sdc differs from {args.constraints}/pec_{mode}.sdc")
    if (views / "pec.gds").is_file():
        with open(views / "pec.gds", "rb") as handle:
            check(handle.read(4) == b"\x00\x06\x00\x02", f"{views}/pec.gds: no GDSII header")

    present = [entry for entry in libraries if entry[2].is_file()]
    if present:
        clocks = {mode: sdc_clocks(Path(args.constraints) / f"pec_{mode}.sdc") for mode in MODES}
        for mode in MODES:
            check(clocks[mode], f"{args.constraints}/pec_{mode}.sdc: no create_clock on a port")
        read_back(present, signals, clocks)
        check_corners(present)

    counts = {corner: check_spef(views / f"pec_{corner}.spef", signals)
              for corner in CORNERS if (views / f"pec_{corner}.spef").is_file()}
    check(len(set(counts.values())) <= 1, f"nets differ between corners: {counts}")

    for message in failures:
        print(f"FAIL: {message}")
    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

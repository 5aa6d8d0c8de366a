#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed DEF.

Registers whose next state differs between the routed database and the new netlist are found by
simulation from matching random register, macro and port values. Their fan-in cones are copied
from the new netlist, cut at every net that has an equal net in the database, so that unchanged
logic is reused. Gates of the database that then drive nothing are swept. The patch is written as
a Tcl list for the layout script (eco/eco_functional.tcl), and a summary as text.
"""

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

WORDS = 64 * 64
MASK = (1 << WORDS) - 1


# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            if end < 0:
                end = len(text)
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = body.find("\n    pin (", pin_start)
                pin_body = body[pin_start:pin_end if pin_end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential or name.startswith("fakeram")}
    return cells


def is_output(library, master, pin):
    cell = library[master]
    if pin in cell["pins"]:
        return cell["pins"][pin][0] == "output"
    return master.startswith("fakeram") and pin.startswith("rd_out")


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, function, "eval")


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    original = {}
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)", section):
        components[unescape(match.group(1))] = match.group(2)
        original[unescape(match.group(1))] = match.group(1)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in section.split(";")[0:]:
        match = re.search(r"^\s*-\s+(\S+)(.*)$", block, re.S)
        if not match:
            continue
        connections = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+ ROUTED")[0].split("+ USE")[0]):
            connections.append((unescape(inst), pin))
        nets[unescape(match.group(1))] = connections
        original[unescape(match.group(1))] = match.group(1)
    return components, nets, original


# VERILOG

def read_verilog(path):
    text = Path(path).read_text()
    header, body = text.split(");", 1)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs.update(f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            inputs.add(match.group(4))
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = value.lstrip("\\").strip()
        instances[name.lstrip("\\").strip()] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return inputs, instances, assigns


# SIMULATION

class Netlist:
    """Nets with their driver and loads, evaluated bit-parallel from boundary values."""

    def __init__(self, library, instances, port_inputs):
        self.library = library
        self.instances = instances            # name -> (master, {pin: net})
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_inputs = port_inputs
        for name, (master, pins) in instances.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if is_output(library, master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def sequential(self, name):
        return self.library[self.instances[name][0]]["sequential"]

    def boundary(self, key, seed):
        generator = random.Random(f"{seed}:{key}")
        return generator.getrandbits(WORDS)

    def value(self, net, seed, held):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current not in self.driver:
                if current in held:
                    self.values[current] = MASK if held[current] else 0
                else:
                    self.values[current] = self.boundary(("port", current), seed)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.library[master]
            if cell["sequential"]:
                self.values[current] = self.boundary(("reg", name, pin), seed)
                stack.pop()
                continue
            function = cell["pins"][pin][1]
            if function is None:
                self.values[current] = 0 if master.startswith("TIELO") else MASK
                stack.pop()
                continue
            pending = [other for input_pin, other in pins.items()
                       if not is_output(self.library, master, input_pin) and other not in self.values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: self.values[other] for input_pin, other in pins.items()
                      if not is_output(self.library, master, input_pin)}
            for input_pin in cell["pins"]:
                inputs.setdefault(input_pin, 0)
            self.values[current] = eval(cell["compiled"][pin], {}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]


def compile_library(library):
    for cell in library.values():
        cell["compiled"] = {pin: python_function(function) for pin, (direction, function) in cell["pins"].items()
                            if direction == "output" and function}


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", default="pec")
    parser.add_argument("--reuse", choices=["all", "boundary"], default="all")
    parser.add_argument("--keep-nets", nargs="*", default=[])
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    compile_library(library)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}

    components, def_nets, def_names = read_def(args.def_path)
    database_instances = {name: (master, {}) for name, master in components.items() if master in library}
    for net, connections in def_nets.items():
        for inst, pin in connections:
            if inst == "PIN" or inst not in database_instances:
                continue
            database_instances[inst][1][pin] = net
    ports = {pin for net, connections in def_nets.items() for inst, pin in connections if inst == "PIN"}
    old = Netlist(library, database_instances, ports)

    port_inputs, new_instances, assigns = read_verilog(args.netlist)
    if assigns:
        sys.exit(f"eco_patch: the new netlist has {len(assigns)} assign statements, which this script does not read")
    missing = sorted({master for master, _ in new_instances.values() if master not in library})
    if missing:
        sys.exit(f"eco_patch: no Liberty for {missing}")
    new = Netlist(library, new_instances, port_inputs)

    # CHANGED REGISTERS
    registers = [name for name in new_instances if new.sequential(name)]
    absent = [name for name in registers if name not in database_instances]
    if absent:
        sys.exit(f"eco_patch: registers of the new netlist missing from the database: {absent[:10]}")
    changed = []
    for name in registers:
        master, pins = new_instances[name]
        old_pins = database_instances[name][1]
        for pin, net in sorted(pins.items()):
            cell = library[master]
            if is_output(library, master, pin) or pin in ("CLK", "clk"):
                continue
            if pin not in old_pins:
                sys.exit(f"eco_patch: {name}/{pin} is not connected in the database")
            if new.value(net, args.seed, held) != old.value(old_pins[pin], args.seed, held):
                changed.append((name, pin))

    # NETS OF THE DATABASE BY VALUE
    by_value = {}
    for net in def_nets:
        if net in old.driver or net in ports:
            value = old.value(net, args.seed, held)
            if value not in (0, MASK):
                by_value.setdefault(value, net)
    constants = {0: "1'b0", MASK: "1'b1"}

    # CONE COPY
    # With --reuse boundary, the cone is cut only at registers, macros, ports and the nets named by
    # --keep-nets, so that new logic does not wait on a slower database net of the same function.

    def reusable(new_net, old_net):
        if args.reuse == "all":
            return True
        if any(new_net.startswith(prefix) for prefix in args.keep_nets):
            return True
        if old_net in ports:
            return True
        return old_net in old.driver and old.sequential(old.driver[old_net][0])


    copied = []
    reused = {}
    stack = [new_instances[name][1][pin] for name, pin in changed]
    seen_nets = set()
    copied_set = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        value = new.value(net, args.seed, held)
        if net not in [new_instances[name][1][pin] for name, pin in changed]:
            if value in by_value and reusable(net, by_value[value]):
                reused[net] = by_value[value]
                continue
            # Only a literal constant is taken as one: a net that is constant on every pattern may still
            # change on some other input.
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                reused[net] = constants[value]
                continue
        if net not in new.driver:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver and no equal net in the database")
        gate, _ = new.driver[net]
        if new.sequential(gate):
            sys.exit(f"eco_patch: register {gate} drives a changed cone but has no equal output in the database")
        if gate in copied_set:
            continue
        copied_set.add(gate)
        copied.append(gate)
        master, pins = new_instances[gate]
        for pin, other in pins.items():
            if not is_output(library, master, pin):
                stack.append(other)

    # NAMES IN THE DATABASE
    new_nets = {}
    for gate in copied:
        master, pins = new_instances[gate]
        for pin, net in pins.items():
            if is_output(library, master, pin):
                new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"

    def database_net(net):
        if net in new_nets:
            return new_nets[net]
        return def_names.get(reused[net], reused[net])

    # SWEEP
    # After the changed register pins are moved to new nets, a database gate whose every output net has
    # no load left is dead, and so are the gates that only it fed.
    removed_loads = {(name, pin) for name, pin in changed}
    load_count = {net: len([load for load in old.loads[net] if load not in removed_loads])
                  for net in old.loads}
    for net in reused.values():
        load_count[net] = load_count.get(net, 0) + 1
    for net in def_nets:
        if any(inst == "PIN" for inst, _ in def_nets[net]):
            load_count[net] = load_count.get(net, 0) + 1
    dead = []
    dead_set = set()
    queue = [old.instances[name][1][pin] for name, pin in changed]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net not in old.driver:
            continue
        gate, _ = old.driver[net]
        if gate in dead_set or old.sequential(gate):
            continue
        master, pins = old.instances[gate]
        outputs = [other for pin, other in pins.items() if is_output(library, master, pin)]
        if any(load_count.get(other, 0) > 0 for other in outputs):
            continue
        dead_set.add(gate)
        dead.append(gate)
        for pin, other in pins.items():
            if not is_output(library, master, pin):
                load_count[other] = load_count.get(other, 0) - 1
                queue.append(other)

    # TCL
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the routed DEF and the new netlist.\n")
        handle.write("set eco_new_nets {\n")
        for net in new_nets.values():
            handle.write(f"  {net}\n")
        handle.write("}\n")
        # A constant input gets a tie cell of its own beside the gate, as the flow's tie repair does.
        ties = []
        lines = []
        for index, gate in enumerate(copied):
            master, pins = new_instances[gate]
            connections = []
            for pin, net in sorted(pins.items()):
                target = database_net(net)
                if target in ("1'b0", "1'b1"):
                    tie_net = f"{args.prefix}_tie_net_{len(ties)}"
                    tie_master = args.tie_high if target == "1'b1" else args.tie_low
                    ties.append((f"{args.prefix}_tie_{len(ties)}", tie_master, tie_net))
                    target = tie_net
                connections.append(f"{pin} {{{target}}}")
            lines.append(f"  {args.prefix}_cell_{index} {master} {{{' '.join(connections)}}}\n")
        for name, master, net in ties:
            pin = "H" if master == args.tie_high else "L"
            lines.append(f"  {name} {master} {{{pin} {{{net}}}}}\n")
        for name, master, net in ties:
            handle.write(f"lappend eco_new_nets {net}\n")
        handle.write("set eco_new_cells {\n")
        handle.writelines(lines)
        handle.write("}\n")
        handle.write("set eco_register_pins {\n")
        for name, pin in changed:
            handle.write(f"  {{{def_names[name]}}} {pin} {{{database_net(new_instances[name][1][pin])}}}\n")
        handle.write("}\n")
        handle.write("set eco_dead_cells {\n")
        for gate in dead:
            handle.write(f"  {{{def_names[gate]}}}\n")
        handle.write("}\n")

    with open(args.summary, "w") as handle:
        handle.write(f"changed register pins {len(changed)}\n")
        handle.write(f"changed registers {len({name for name, _ in changed})}\n")
        handle.write(f"cells copied {len(copied)}\n")
        handle.write(f"nets reused {len(set(reused.values()))}\n")
        handle.write(f"cells swept {len(dead)}\n")
        handle.write(f"tie cells {len(ties)}\n")
        for master, count in sorted(Counter(new_instances[gate][0] for gate in copied).items()):
            handle.write(f"copied {master} {count}\n")
        for master, count in sorted(Counter(old.instances[gate][0] for gate in dead).items()):
            handle.write(f"swept {master} {count}\n")
        for name, pin in changed:
            handle.write(f"register {name}/{pin}\n")
    print(Path(args.summary).read_text(), end="")


if __name__ == "__main__":
    main()

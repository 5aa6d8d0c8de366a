#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    sys.exit("make_bad_inputs.py: " + message)


def write(folder, name, text, note):
    path = os.path.join(folder, name)
    with open(path, "w") as output:
        output.write(text)
    print("%-20s %s" % (name, note))


# CONSTRAINTS
def misspelled_port(sdc, port):
    typo = port[:-2] + port[-1] + port[-2]
    text, count = re.subn(r"(get_ports\s+\{[^}]*?)\b%s\b" % re.escape(port), r"\g<1>" + typo, sdc, count=1)
    if count != 1:
        fail("no port list names %s" % port)
    return text


def without_input_delay(sdc, port):
    pattern = re.compile(r"^\s*set_input_delay\b.*\[get_ports %s\]\s*$" % re.escape(port))
    lines = sdc.splitlines(keepends=True)
    kept = [line for line in lines if not pattern.match(line)]
    if len(lines) - len(kept) != 2:
        fail("expected a -max and a -min input delay on %s, found %d lines" % (port, len(lines) - len(kept)))
    return "".join(kept)


# LAYOUT
def macro_statements(text, masters):
    found = list(re.finditer(r"^(\s*- (\S+) (%s) .*?\+ )(FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
                             % "|".join(map(re.escape, masters)), text, re.M))
    if len(found) < 5:
        fail("the DEF holds %d macros, five are needed" % len(found))
    return found


def moved(match, x, y, status=None):
    return "%s%s ( %d %d ) %s" % (match.group(1), status or match.group(4), x, y, match.group(7))


def bad_macros(text, masters):
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+", text, re.M).group(1))
    row = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    row_height = row[1] - row[0]
    macros = macro_statements(text, masters)
    first, second, third, fourth, fifth = macros[:5]
    edits = [
        (first, moved(first, int(first.group(5)) + site // 2, int(first.group(6))),
         "half a site east, off the site pitch"),
        (second, moved(second, 0, int(second.group(6))), "to the die's west edge, outside the core"),
        (third, moved(third, int(third.group(5)), int(third.group(6)), "PLACED"), "PLACED, not FIXED"),
        (fourth, moved(fourth, int(fifth.group(5)), int(fifth.group(6)) + row_height),
         "one row above %s, overlapping it" % fifth.group(2)),
    ]
    notes = []
    for match, replacement, note in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + replacement + text[match.end():]
        notes.append("%s %s" % (match.group(2), note))
    return text, "; ".join(reversed(notes))


def open_supply(text):
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    names = re.findall(r"^\s*- (\S+) ", components, re.M)
    victim = re.search(r"^\s*- (\S+) \S+ .*?\+ PLACED ", components, re.M).group(1)
    net = re.search(r"^\s*- VDD \( PIN VDD \) (.*?)(?=\+ USE| ;)", text, re.S | re.M)
    if not net:
        fail("the VDD net has no pin")

    # A net on every instance is written with a wildcard, which is spelt out here without the victim.
    if re.match(r"\( \* VDD \)\s*$", net.group(1)):
        listed = "".join("( %s VDD )\n      " % name for name in names if name != victim)
    else:
        listed, count = re.subn(r"\( %s VDD \)\s*" % re.escape(victim), "", net.group(1))
        if count != 1:
            fail("%s is not on the VDD net" % victim)
    return text[:net.start(1)] + listed + text[net.end(1):], victim


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a placed DEF and of an SDC.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout (DEF)")
    parser.add_argument("--sdc", required=True, help="constraints of one mode")
    parser.add_argument("--port", default="tx_on", help="input port to misspell and to leave without a delay")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as design:
        masters = json.load(design)["macros"]
    with open(args.sdc) as source:
        sdc = source.read()
    with open(args.def_file) as source:
        layout = source.read()
    os.makedirs(args.out, exist_ok=True)

    write(args.out, "misspelled_port.sdc", misspelled_port(sdc, args.port), "%s misspelled once" % args.port)
    write(args.out, "no_input_delay.sdc", without_input_delay(sdc, args.port), "no input delay on %s" % args.port)
    text, note = bad_macros(layout, masters)
    write(args.out, "bad_macros.def", text, note)
    text, instance = open_supply(layout)
    write(args.out, "open_supply.def", text, "VDD of %s left open" % instance)


if __name__ == "__main__":
    main()

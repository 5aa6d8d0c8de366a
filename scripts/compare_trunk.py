#!/usr/bin/env python3
"""Compare two clock trunk reports of pec figure by figure."""

import argparse
import re
import sys

CORNER = r"(SS|TT|FF|all)"
FIGURE = re.compile(r"^" + CORNER + r"\s+(\S.*?)\s+(-?\d+\.\d+)(?:\s|$)")
INSERTION = re.compile(r"^" + CORNER + r"\s+insertion (\w+) min / max\s+(-?\d+\.\d+) ps\s+(-?\d+\.\d+)\s+(\d+) pins, "
                       r"skew (-?\d+\.\d+) ps")
REGISTER_SLACK = re.compile(r"^" + CORNER + r"\s+from enable register \S+: slack (-?\d+\.\d+) ps")
ARRIVALS = re.compile(r"^" + CORNER + r"\s+clock arrival at the gate (-?\d+\.\d+) ps, at the enable register (-?\d+\.\d+) ps")
ENABLE = re.compile(r"^enable (\w+), ")
COUNT = re.compile(r"\s*\((\d+)(?: of (\d+))?\)")


def read_report(path):
    figures = {}
    counts = {}
    gate = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("TRUNK COMPARE FAIL: %s" % error)
    for line in lines:
        insertion = INSERTION.match(line)
        register = REGISTER_SLACK.match(line)
        arrivals = ARRIVALS.match(line)
        figure = FIGURE.match(line)
        if insertion:
            corner, region, low, high, pins, skew = insertion.groups()
            figures[corner, "insertion %s min" % region] = float(low)
            figures[corner, "insertion %s max" % region] = float(high)
            figures[corner, "skew %s" % region] = float(skew)
            counts[corner, "clock pins %s" % region] = int(pins)
        elif register:
            figures[register.group(1), "enable %s slack from its register" % gate] = float(register.group(2))
        elif arrivals:
            corner = arrivals.group(1)
            figures[corner, "tap %s (enable path)" % gate] = float(arrivals.group(2))
            figures[corner, "insertion %s enable register (enable path)" % gate] = float(arrivals.group(3))
        elif figure:
            corner, name, value = figure.groups()
            enable = ENABLE.match(name)
            if enable:
                gate = enable.group(1)
            count = COUNT.search(name)
            if count:
                name = COUNT.sub("", name)
                counts[corner, name] = tuple(int(number) for number in count.groups() if number)
            figures[corner, name] = float(value)
    if not figures:
        sys.exit("TRUNK COMPARE FAIL: no figures in %s" % path)
    return figures, counts


# Tap and insertion delays are set by the clock tree alone.
def frozen(name):
    return name.startswith(("tap ", "insertion")) and name != "tap spread"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report of the frozen database, such as runs/trunk_report.txt")
    parser.add_argument("after", help="report of the changed database")
    parser.add_argument("--frozen-ps", type=float, default=1.0,
                        help="tap and insertion figures must move by less than this")
    args = parser.parse_args()

    before, before_counts = read_report(args.before)
    after, after_counts = read_report(args.after)
    failures = []
    for key in sorted(set(before) ^ set(after)):
        failures.append("%s %s is in one report only" % key)
    for key in sorted(set(before_counts) | set(after_counts)):
        if before_counts.get(key) != after_counts.get(key):
            print("note: %s %s counts %s before, %s after" % (key + (before_counts.get(key), after_counts.get(key))))

    print("%-4s %-46s %9s %9s %8s" % ("", "figure", "before", "after", "delta"))
    deltas = []
    for key in [key for key in before if key in after]:
        delta = after[key] - before[key]
        state = ""
        if frozen(key[1]):
            state = "frozen"
            if abs(delta) >= args.frozen_ps - 1e-9:
                state = "MOVED"
                failures.append("%s %s moved by %+.1f ps" % (key + (delta,)))
        deltas.append((abs(delta), key, delta))
        print("%-4s %-46s %9.1f %9.1f %+8.1f %s" % (key + (before[key], after[key], delta, state)))

    if deltas:
        size, (corner, name), delta = max(deltas)
        print("largest change: %s %s %+.1f" % (corner, name, delta))
    moved = [entry for entry in deltas if frozen(entry[1][1])]
    if moved:
        size, (corner, name), delta = max(moved)
        print("largest tap or insertion change: %s %s %+.1f ps (limit below %g ps)" % (corner, name, delta, args.frozen_ps))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("TRUNK COMPARE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

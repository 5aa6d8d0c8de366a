#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed DEF, against the specification's 35%."""

import argparse
import re
import sys
from collections import Counter

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    options = parser.parse_args()

    flavours = Counter()
    for master in components(options.def_file):
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match[1]] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL no standard cells found in {options.def_file}")
        return 1

    share = 100.0 * flavours["SL"] / total
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    for flavour, count in sorted(flavours.items()):
        print(f"{names[flavour]:5s} {count:7d} {100.0 * count / total:6.2f}%")
    verdict = "PASS" if share <= options.max_slvt_pct else "FAIL"
    print(f"{verdict} SLVT share {share:.2f}% of {total} cells (limit {options.max_slvt_pct}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

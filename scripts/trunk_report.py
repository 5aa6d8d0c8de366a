#!/usr/bin/env python3
"""Clock trunk report of pec: tap delays, region insertion and skew, clk_dfe
against clk_core, the gated share and the setup of the regional gate enables,
at each corner, against the targets."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
REGIONS = ["input", "lane0", "lane1", "lane2", "output"]
GATES = ["lane0", "lane1", "lane2", "output"]
CLOCK_CELL = re.compile(r"^(clock_|clkbuf_|u_clock_mux_|u_gate_)")


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def measure(corner, args):
    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "CORNER": corner,
        "CORNER_DEF": os.path.abspath(args.def_file),
        "CORNER_SDC": os.path.abspath(args.sdc),
        "CORNER_SPEF": os.path.abspath(os.path.join(args.parasitics, corner + ".spef")),
        "CORNER_SIGNOFF": os.path.abspath(args.signoff),
        "CORNER_WORK": os.path.abspath(args.work),
    })
    environment.pop("SCAN_EN_FREE", None)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(HERE, "trunk_report.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
    figures = {}
    worst = ""
    names = {}
    listing = None
    unannotated = {"full": [], "partial": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
        elif line.startswith("Found ") and "unannotated drivers" in line:
            listing = "partial" if "partially" in line else "full"
            figures["annotation_" + listing] = float(words[1])
        elif listing and line.startswith("  "):
            continue
        elif listing and line.startswith(" "):
            unannotated[listing].append(line.strip())
        elif line.startswith("WORST_PORT_REGISTER"):
            worst = line.split(None, 1)[1] if len(words) > 1 else ""
        elif len(words) == 3 and words[0] in ("ENABLE_WORST_FROM", "ENABLE_REGISTER"):
            names[(words[0], words[1])] = words[2]
        elif len(words) == 2 and words[0] in ("PARASITICS", "SIGNOFF"):
            names[words[0]] = words[1]
        else:
            listing = None
    if result.returncode != 0 or "gated_flops" not in figures or "annotation_full" not in figures:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise SystemExit("trunk_report: the %s session failed (exit %d)\n%s" % (corner, result.returncode, tail))
    # Every gate's enable figures must be there, so that a lost section fails instead of reading as zero.
    wanted = ["enable_%s_%s" % (gate, item) for gate in GATES
              for item in ("slack_ps", "register_slack_ps", "gate_clock_ps", "register_clock_ps")]
    wanted_names = [(kind, gate) for gate in GATES for kind in ("ENABLE_WORST_FROM", "ENABLE_REGISTER")]
    lost = [name for name in wanted if name not in figures] + [" ".join(key) for key in wanted_names if key not in names]
    if lost or "PARASITICS" not in names:
        raise SystemExit("trunk_report: the %s session left out the enable paths or the parasitics: %s" % (
            corner, ", ".join(lost) or "PARASITICS"))
    clock = [driver for driver in unannotated["full"] if CLOCK_CELL.match(driver)]
    partial = [driver for driver in unannotated["partial"] if CLOCK_CELL.match(driver)]
    return figures, worst, clock, partial, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/flow/results/asap7/pec/base/6_final.def"))
    parser.add_argument("--parasitics", default=os.path.join(ROOT, "build/signoff/pec/parasitics"),
                        help="folder of CORNER.spef, read where it exists and belongs to the layout")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build/signoff/pec"),
                        help="sign-off run whose parasitics count only if it read this layout")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/pec_func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--trunk-max", type=float, default=130.0, help="port to each tap, ps")
    parser.add_argument("--tap-spread", type=float, default=20.0, help="ps")
    parser.add_argument("--insertion-max", type=float, default=350.0, help="ps")
    parser.add_argument("--skew-max", type=float, default=80.0, help="clk_core across regions, ps")
    parser.add_argument("--dfe-offset", type=float, default=40.0, help="clk_dfe against clk_core at the unpack registers, ps")
    parser.add_argument("--port-offset", type=float, default=30.0, help="port registers from their clock's mean, ps")
    parser.add_argument("--gated-min", type=float, default=0.85, help="share of flops behind regional gates")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/trunk_report"),
                        help="folder for extracted parasitics and library copies")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.def_file):
        sys.exit("trunk_report: no layout at %s" % args.def_file)

    with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        results = dict(zip(args.corners, pool.map(lambda corner: measure(corner, args), args.corners)))

    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    lines = ["Clock trunk of pec, %s (sha256 %s)" % (shown(args.def_file), digest[:12]),
             "Arrivals are the latest rising arrivals with the late derate, from the clk_core or clk_dfe port.", ""]
    misses = []

    def judge(corner, name, value, limit, ok, unit="ps"):
        state = "pass" if ok else "MISS"
        lines.append("%-4s %-44s %9.1f %-3s %-12s %s" % (corner, name, value, unit, limit, state))
        if not ok:
            misses.append("%s %s" % (corner, name))

    for corner in args.corners:
        figures, worst, clock, partial, names = results[corner]
        lines.append("%-4s parasitics %s" % (corner, shown(names["PARASITICS"])))
        judge(corner, "clock nets without parasitics", len(clock), "0", not clock, "")
        for driver in partial:
            lines.append("%-4s   clock net partly without parasitics (driver beside its load): %s" % (corner, driver))
        for region in REGIONS:
            value = figures["tap_%s_ps" % region]
            judge(corner, "tap %s (port to tap pin)" % region, value, "<= %g" % args.trunk_max, value <= args.trunk_max)
        taps = [figures["tap_%s_ps" % region] for region in REGIONS]
        spread = max(taps) - min(taps)
        judge(corner, "tap spread", spread, "<= %g" % args.tap_spread, spread <= args.tap_spread)
        for region in REGIONS:
            low = figures["insertion_%s_min_ps" % region]
            high = figures["insertion_%s_max_ps" % region]
            lines.append("%-4s %-44s %9.1f ps  %-12s %d pins, skew %.1f ps" % (
                corner, "insertion %s min / max" % region, low, "%.1f" % high, figures["sinks_%s" % region], high - low))
        high = max(figures["insertion_%s_max_ps" % region] for region in REGIONS)
        low = min(figures["insertion_%s_min_ps" % region] for region in REGIONS)
        judge(corner, "insertion, latest clk_core pin", high, "<= %g" % args.insertion_max, high <= args.insertion_max)
        judge(corner, "clk_core skew across regions", high - low, "<= %g" % args.skew_max, high - low <= args.skew_max)
        dfe_high = figures["dfe_max_ps"]
        judge(corner, "insertion, latest clk_dfe pin", dfe_high, "<= %g" % args.insertion_max, dfe_high <= args.insertion_max)
        offset = figures["dfe_mean_ps"] - figures["unpack_mean_ps"]
        judge(corner, "clk_dfe mean - clk_core mean at u_unpack", offset, "within %g" % args.dfe_offset,
              abs(offset) <= args.dfe_offset)
        port = figures["port_offset_ps"]
        judge(corner, "port registers, worst from mean (%d)" % figures["port_registers"], port,
              "within %g" % args.port_offset, abs(port) <= args.port_offset)
        lines.append("%-4s   worst port register %s" % (corner, worst))
        lines.append("")

    lines.append("Regional gate enables: setup at the ICG's ENA pin in func. The core reset is ORed into every enable,")
    lines.append("so the worst path can start at the reset register instead of the gate's own enable register.")
    lines.append("")
    for corner in args.corners:
        figures, names = results[corner][0], results[corner][4]
        for gate in GATES:
            slack = figures["enable_%s_slack_ps" % gate]
            judge(corner, "enable %s, worst setup slack at ENA" % gate, slack, ">= 0", slack >= 0)
            lines.append("%-4s   worst from %s" % (corner, names[("ENABLE_WORST_FROM", gate)]))
            lines.append("%-4s   from enable register %s: slack %.1f ps" % (
                corner, names[("ENABLE_REGISTER", gate)], figures["enable_%s_register_slack_ps" % gate]))
            lines.append("%-4s   clock arrival at the gate %.1f ps, at the enable register %.1f ps" % (
                corner, figures["enable_%s_gate_clock_ps" % gate], figures["enable_%s_register_clock_ps" % gate]))
        lines.append("")

    figures = results[args.corners[0]][0]
    share = figures["gated_flops"] / figures["flops"]
    judge("all", "flops behind regional gates (%d of %d)" % (figures["gated_flops"], figures["flops"]),
          100 * share, ">= %g%%" % (100 * args.gated_min), share >= args.gated_min, "%")
    lines.append("")
    lines.append("TRUNK %s" % ("PASS" if not misses else "FAIL: " + ", ".join(misses)))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

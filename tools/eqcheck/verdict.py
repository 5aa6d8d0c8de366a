import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--pairs")
args = parser.parse_args()

log = f"{args.work}/eqcheck.log"


def no_proof(reason, status=2):
    print(f"NO PROOF: {args.netlist}: {reason} (see {log})")
    sys.exit(status)


# A register point is named after the flip-flop in the netlist (u_output.edge_code[0]$_DFF_P_:data) and after
# the word cell in the reference (_796_[0]:data), whose Q net carries the RTL name.
def reference_words():
    words = {}
    try:
        with open(f"{args.work}/in/ref.v") as file:
            text = file.read()
    except OSError:
        return words
    for cell in re.finditer(r"\)\s+(_\d+_)\s+\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\\?(\S+?)\s*\)", cell.group(2))
        if output:
            words[cell.group(1)] = output.group(1)
    return words


def register(point, words):
    word = re.fullmatch(r"(_\d+_)\[(\d+)\]:data", point)
    if word and word.group(1) in words:
        return f"{words[word.group(1)]}[{word.group(2)}]"
    flop = re.fullmatch(r"(.+?)(?:\$_[A-Z0-9_]+_)?:data", point)
    return flop.group(1) if flop else point


def write_points(lines):
    with open(f"{args.work}/points.txt", "w") as file:
        file.writelines(f"{line}\n" for line in lines)


try:
    with open(f"{args.work}/report.json") as file:
        report = json.load(file)
except (OSError, ValueError):
    no_proof(f"eqcheck ended with {args.status} and wrote no report", args.status if args.status > 1 else 5)

seconds = report["resources"]["wall_s"]
comparison = report["comparison"]
designs = [design["compare_points"] for design in report["designs"]]
diagnosis = report.get("diagnosis", {})

# FULL PROOF

# Exit 0 is taken only when every collected point was compared and none is open, broken or left out.
if args.status == 0:
    if report["verdict"] != "EQUIVALENT":
        no_proof(f"exit 0 with the verdict {report['verdict']}")
    if comparison["differences_found"] or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        no_proof(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared")
    for design in designs:
        left = {key: design[key] for key in ("one_sided", "agreed_open", "open", "broken") if design[key]}
        left.update({key: count for key, count in design["skipped"].items() if count})
        if left:
            no_proof(f"points left out: {left}")
    write_points([])
    print(f"EQUIVALENT: {args.netlist}: {comparison['compare_points_compared']} points proved in {seconds:.0f} s")
    print(f"claim: {report['claim']}")
    sys.exit(0)

# DIFFERENCE AT THE PORTS

# After the first difference eqcheck pairs the registers and sorts their next states into those that differ
# and those it could not decide in the time left. Both lists go to points.txt.
if not args.pairs:
    if args.status != 1:
        no_proof(f"eqcheck ended with {args.status}: {report['why']}", args.status)
    words = reference_words()
    differ = sorted(register(point["candidate"], words) for point in diagnosis.get("failing", []))
    undecided = sorted(register(point["point"], words) for point in diagnosis.get("open", []))
    write_points([f"differs {name}" for name in differ] + [f"undecided {name}" for name in undecided])
    print(f"NOT EQUIVALENT: {args.netlist} (see {log})")
    for difference in comparison["differences"]:
        print(f"  port or macro pin: {difference['golden']}")
    print(f"  with registers paired: {diagnosis.get('failing_found', 0)} points differ, {diagnosis.get('undecided', 0)} not decided "
          f"(list in {args.work}/points.txt)")
    sys.exit(1)

# REGISTER PAIRS

# One sweep under paired names ends as 'points-left' with every point that differs or stays open. The list is
# taken only when it is complete and nothing stays open.
left = [reason for reason in report["reasons"] if reason["code"] == "points-left"]
if not left:
    no_proof(f"eqcheck ended with {args.status}: {report['why']}", 2)
objects = left[0]["objects"]
if len(objects) != left[0]["objects_count"]:
    no_proof(f"only {len(objects)} of {left[0]['objects_count']} points were listed")
undecided = [point for point in objects if not point.startswith("differs ")]
if undecided:
    no_proof(f"{len(undecided)} points not decided, such as {undecided[:4]}")

points = sorted(register(point.removeprefix("differs "), {}) for point in objects)
write_points(points)

# The diagnosis that follows pairs registers by behaviour as well as by name. Where it leaves points open, the
# list is kept but not taken as complete.
if diagnosis.get("undecided"):
    no_proof(f"{len(points)} points differ (list in {args.work}/points.txt), but {diagnosis['undecided']} stay open "
             f"in the diagnosis")
print(f"DIFFERENT: {args.netlist} against {args.pairs}: {len(points)} points differ, every other point is equal, "
      f"in {seconds:.0f} s (list in {args.work}/points.txt)")
sys.exit(1)

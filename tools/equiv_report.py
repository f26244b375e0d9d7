"""Judges an eqcheck report.json: a proof, a counterexample, no proof, or the registers that differ (--changed)."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
modes = parser.add_mutually_exclusive_group()
modes.add_argument("--refuted", action="store_true")
modes.add_argument("--unproved", action="store_true")
modes.add_argument("--changed", metavar="LIST", help="where the registers that differ go")
parser.add_argument("--pairs", help="the register list of tools/equiv_pairs.py, with --changed")
args = parser.parse_args()
if args.changed and not args.pairs:
    parser.error("--changed needs --pairs")

try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    code = report["exit_code"]
    comparison = report["comparison"]
    designs = report["designs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"equiv_report: {args.report}: {error!r}")

# registers that differ, from a job of paired registers
# The job ends with exit 0 where every point agrees, and otherwise with exit 2 and
# the points that differ. A point that it left undecided, a list cut short or any
# other end fails, so that no register counts as equal without a proof.
if args.changed:
    pairs = {}
    for line in open(args.pairs):
        point, register, side = line.rstrip("\n").split("\t")
        pairs[point] = (register, side)
    reasons = report.get("reasons", [])
    if code == 0 and verdict == "EQUIVALENT":
        differing = []
    elif code == 2 and verdict == "INCONCLUSIVE" and len(reasons) == 1 and reasons[0].get("code") == "points-left":
        left = reasons[0]
        counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", left.get("detail", ""))
        differing = [item[len("differs "):] for item in left["objects"] if item.startswith("differs ")]
        if not counts or int(counts.group(2)) != 0:
            sys.exit(f"equivalence left points undecided: {left.get('detail')}")
        if not (int(counts.group(1)) == left["objects_count"] == len(left["objects"]) == len(differing)):
            sys.exit(f"the list of points that differ is not whole: {left.get('detail')}")
    else:
        why = f"verdict {verdict} (exit {code})" + (f", {report['why']}" if report.get("why") else "")
        sys.exit(f"equivalence gave no list of the points that differ: {why}")
    changed = {register: "new register" for register, side in pairs.values() if side == "new"}
    changed |= {register: "removed register" for register, side in pairs.values() if side == "removed"}
    for point in differing:
        register, side = pairs.get(point.removesuffix(":data"), (point, None))
        if point.endswith(":data") and side:
            changed.setdefault(register, "next state differs")
        else:
            changed[point] = "compare point differs"
    with open(args.changed, "w") as handle:
        handle.write("".join(f"{register}\t{how}\n" for register, how in sorted(changed.items())))
    sides = [side for _, side in pairs.values()]
    print(f"equivalence: {len(differing)} compare points differ and none is undecided, with {sides.count('both')} "
          f"registers paired by name and {sides.count('new')} new, {report['resources']['wall_s']:.0f} s")
    for register, how in sorted(changed.items()):
        print(f"  {register}: {how}")
    sys.exit(0)

# a complete proof
# Exit 0 alone is not taken on trust: every point must have been compared, and
# none left open, broken, one-sided or skipped.
if not (args.refuted or args.unproved):
    faults = []
    if verdict != "EQUIVALENT" or code != 0:
        faults.append(f"verdict {verdict} (exit {code})")
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", -1)
    if compared == 0 or compared != comparable:
        faults.append(f"{compared} of {comparable} compare points compared")
    for design in designs:
        points = design["compare_points"]
        left = {key: points[key] for key in ("one_sided", "agreed_open", "open", "broken") if points.get(key)}
        left.update({key: count for key, count in points.get("skipped", {}).items() if count})
        if left:
            faults.append(f"{design['role']}: " + ", ".join(f"{count} {key}" for key, count in left.items()))
    counted = report.get("counted", {})
    stores = counted.get("stores", [None, None])
    print(f"equivalence: {verdict}, {compared} compare points ({counted.get('outputs_compared')} outputs, "
          f"{counted.get('box_pins_compared')} macro pins), {stores[0]} stores in the RTL and {stores[1]} "
          f"in the netlist, {report['resources']['wall_s']:.0f} s")
    print("assuming: " + "; ".join(report.get("assumes", [])))
    if faults:
        sys.exit("equivalence not proved: " + "; ".join(faults))
    sys.exit(0)

# a counterexample
# The checker must have run the two designs apart: a compare point named on both
# sides, the frame in which they differ and the inputs that got there. The report
# cuts a witness short at 256 values, and the waves are not asked for.
why = f"verdict {verdict} (exit {code})" + (f", {report['why']}" if report.get("why") else "")
difference = None
if code == 1 and verdict == "NOT-EQUIVALENT" and comparison.get("difference_kind") == "refuted":
    difference = next((item for item in comparison.get("differences", []) if item.get("golden")
                       and item.get("candidate") and item.get("frames", 0) > 0 and item.get("witness")), None)
if difference:
    shown = "" if difference.get("witness_complete") else ", cut short in the report"
    print(f"refuted: {difference['golden']} differs in frame {difference['frames']}, witness of "
          f"{len(difference['witness'])} values{shown}, {report['resources']['wall_s']:.0f} s")
    sys.exit(0)
if args.refuted:
    sys.exit(f"no counterexample: {why}")

# no proof
# The deep bad input may end without a proof or a difference (exit 2), which a
# pass still refuses. A job, library or netlist that the checker could not read
# (exit 3 to 5) is no test.
if code == 2 and verdict == "INCONCLUSIVE" and any(reason.get("code") == "no-proof" for reason in report["reasons"]):
    print(f"undecided: {report['why']}, {report['resources']['wall_s']:.0f} s")
else:
    sys.exit(f"the bad input was not judged: {why}")

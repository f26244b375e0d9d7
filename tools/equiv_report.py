"""Judges an eqcheck report.json: a proof, a counterexample (--refuted) or no proof (--unproved)."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
modes = parser.add_mutually_exclusive_group()
modes.add_argument("--refuted", action="store_true")
modes.add_argument("--unproved", action="store_true")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    code = report["exit_code"]
    comparison = report["comparison"]
    designs = report["designs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"equiv_report: {args.report}: {error!r}")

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

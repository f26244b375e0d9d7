"""Judges an eqcheck report.json: a complete proof, or with --refused a netlist left unproved."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--refused", action="store_true")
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
if not args.refused:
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

# the bad input
# A difference found (exit 1) or no proof at all (exit 2) both refuse it. A job,
# library or netlist that the checker could not read (exit 3 to 5) is no test.
if code == 1 and verdict == "NOT EQUIVALENT":
    print(f"refused: {comparison.get('differences_found')} differences, such as "
          + ", ".join(str(item) for item in comparison.get("differences", [])[:3]))
elif code == 2 and verdict == "INCONCLUSIVE" and any(reason.get("code") == "no-proof" for reason in report["reasons"]):
    print(f"refused: no proof ({report['why']}), {report['resources']['wall_s']:.0f} s")
else:
    sys.exit(f"the bad input was not judged: verdict {verdict} (exit {code}), {report.get('why')}")

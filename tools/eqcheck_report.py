# Summary of an equivalence report

import json
import sys


def main():
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"eqcheck: no report ({error})")
        return 1
    diagnosis = report.get("diagnosis") or {}
    comparison = report.get("comparison") or {}
    seconds = (report.get("resources") or {}).get("wall_s") or 0

    print(f"eqcheck: verdict {report.get('verdict')}, {comparison.get('compare_points_compared', 0)} "
          f"of {comparison.get('compare_points_comparable', 0)} points compared in {seconds:.0f} s")
    print(f"eqcheck: differences found: {comparison.get('differences_found') or 0}")
    if diagnosis.get("failing_found"):
        print(f"eqcheck: points that the diagnosis finds apart: {diagnosis['failing_found']}")
    for difference in (comparison.get("differences") or [])[:5]:
        print(f"eqcheck: differs at {difference.get('golden')}, trace of {difference.get('frames')} frames")
    for suspect in (diagnosis.get("suspects") or [])[:5]:
        print(f"eqcheck: suspect {suspect.get('cell')} ({suspect.get('type')}), net {suspect.get('net')}")
    for reason in report.get("reasons") or []:
        print(f"eqcheck: reason {reason.get('code')}: {reason.get('detail')}")
    for assumption in report.get("assumes") or []:
        print(f"eqcheck: assumed: {assumption}")
    if report.get("hints"):
        print(f"eqcheck: hints: {report['hints']}")

    proved = report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())

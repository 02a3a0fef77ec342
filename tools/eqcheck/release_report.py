#!/usr/bin/env python3
"""Print the figures and the differences of an eqcheck report (JSON)."""
import json
import sys


def main():
    with open(sys.argv[1]) as source:
        report = json.load(source)
    resources = report.get("resources") or {}
    counted = report.get("counted") or {}
    print(f"release_equiv:   verdict {report.get('verdict')}, exit {report.get('exit_code')}, "
          f"{resources.get('wall_s', 0):.1f} s wall, {resources.get('peak_rss_mb')} MB, "
          f"{counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} box pins compared, "
          f"registers {counted.get('stores')}")
    if report.get("why"):
        print(f"release_equiv:   why: {report['why']}")
    for difference in (report.get("comparison") or {}).get("differences") or []:
        print(f"release_equiv:   difference: {json.dumps(difference)[:400]}")


if __name__ == "__main__":
    main()

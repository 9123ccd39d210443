"""Equivalence report summary"""

import json
import sys

# Read the checker's report
level, path = sys.argv[1:]
try:
    with open(path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f"equiv {level}: no report ({error})")

# Print what was compared and what stayed open
counted = report.get("counted") or {}
resources = report.get("resources") or {}
print(f"equiv {level}: {report.get('verdict')} (exit {report.get('exit_code')}) "
      f"in {resources.get('wall_s', 0):.0f} s, "
      f"{counted.get('outputs_compared', 0)} outputs and "
      f"{counted.get('box_pins_compared', 0)} box pins compared")
for design in report.get("designs") or []:
    points = design.get("compare_points") or {}
    open_points = points.get("open", 0) + points.get("broken", 0) + points.get("one_sided", 0)
    if open_points:
        print(f"equiv {level}: {design.get('role')}: {points.get('open', 0)} open, "
              f"{points.get('broken', 0)} broken, {points.get('one_sided', 0)} one-sided points")
for assumption in report.get("assumes") or []:
    print(f"equiv {level}: assumed: {assumption}")
if report.get("why"):
    print(f"equiv {level}: {report['why']}")

# List the differences found
comparison = report.get("comparison") or {}
for difference in comparison.get("differences") or []:
    print(f"equiv {level}: difference: {json.dumps(difference)[:400]}")

#!/usr/bin/env python3
"""Flow results against the integration rules."""

import argparse
import pathlib
import re
import sys


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_check(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        try:
            figures[name] = float(value)
        except ValueError:
            raise SystemExit(f"check_flow: unparsed line in {path}: {line!r}")
    return figures


def count_drc(path):
    text = path.read_text()
    markers = len(re.findall(r"violation type", text))
    if markers == 0 and text.strip() not in ("", "0"):
        raise SystemExit(f"check_flow: unparsed router report {path}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--checks", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--drc-report", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    required = ["unmatched_constraints", "unconstrained_endpoints", "setup_ps", "hold_ps",
                "illegal_macros", "unconnected_supply_pins", "unrouted_nets"]
    failures = []

    # Hold every mode's figures to the rules
    for path in args.checks:
        if not path.exists():
            failures.append(f"{path} is missing")
            continue
        figures = read_check(path)
        for name in required:
            if name not in figures:
                failures.append(f"{path.name} has no {name}")
        print(f"check_flow: {args.level} {args.stage} {path.stem}: "
              + ", ".join(f"{name} {figures.get(name, 'missing')}" for name in required))
        for name in ("unmatched_constraints", "unconstrained_endpoints", "illegal_macros",
                     "unconnected_supply_pins", "unrouted_nets"):
            if figures.get(name, 0) <= 0:
                continue
            row = f"flow_{args.level}_{name}"
            if row in pending:
                print(f"check_flow: {path.stem}: {name} {figures[name]:g}, listed as {row}")
            else:
                failures.append(f"{path.stem}: {name} {figures[name]:g} is not listed in {args.pending}")
        for name, key in (("setup_ps", "setup"), ("hold_ps", "hold")):
            value = figures.get(name)
            if value is None or value >= 0:
                continue
            row = f"flow_{args.level}_{key}"
            if row in pending:
                print(f"check_flow: {path.stem}: {key} slack {value:g} ps, listed as {row}")
            else:
                failures.append(f"{path.stem}: {key} slack {value:g} ps is not listed in {args.pending}")

    # Count the router's markers
    if args.drc_report is not None:
        if not args.drc_report.exists():
            failures.append(f"{args.drc_report} is missing")
        else:
            markers = count_drc(args.drc_report)
            print(f"check_flow: {args.level} router markers {markers}")
            row = f"flow_{args.level}_drc"
            if markers > 0 and row not in pending:
                failures.append(f"{markers} router markers are not listed in {args.pending}")

    for failure in failures:
        print(f"check_flow: FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"check_flow: {args.level} {args.stage} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

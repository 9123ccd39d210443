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


MODE_FIGURE = re.compile(r"\b(func|shift) (setup|hold) (-?\d+(?:\.\d+)?) ps\b")
MODE_COUNT = re.compile(r"\b(func|shift) count (\d+)\b")
MODE_ENDPOINTS = re.compile(r"\b(func|shift) endpoints \{([^}]*)\}")
MARKERS = re.compile(r"\b(\d+) markers\b")


def listed_figures(reason):
    """Slack listed in a row, by mode and kind: 'func setup -12.5 ps'."""
    return {(mode, kind): float(value) for mode, kind, value in MODE_FIGURE.findall(reason)}


def listed_endpoints(reason):
    """Endpoints listed in a row, by mode: 'func endpoints {name name}'."""
    return {mode: set(names.split()) for mode, names in MODE_ENDPOINTS.findall(reason)}


def read_endpoints(path):
    """Names that check_setup -verbose lists under its unconstrained endpoint count."""
    names = []
    taking = False
    for line in path.read_text().splitlines():
        if re.search(r"\d+ unconstrained endpoints?", line):
            taking = True
            continue
        if taking and line.startswith((" ", "\t")) and line.strip():
            names.append(line.strip())
        elif line.strip():
            taking = False
    return names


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

    # Hold every mode's figures to the rules, and a listed miss to its row's figure
    for path in args.checks:
        if not path.exists():
            failures.append(f"{path} is missing")
            continue
        mode = path.stem.rsplit("_", 1)[-1]
        if mode not in ("func", "shift"):
            failures.append(f"{path.name} names no mode")
            continue
        figures = read_check(path)
        for name in required:
            if name not in figures:
                failures.append(f"{path.name} has no {name}")
        print(f"check_flow: {args.level} {args.stage} {mode}: "
              + ", ".join(f"{name} {figures.get(name, 'missing')}" for name in required))

        # Unconstrained endpoints, by name
        count = figures.get("unconstrained_endpoints", 0)
        if count > 0:
            row = f"flow_{args.level}_unconstrained_endpoints"
            setup_report = pathlib.Path(f"{path}.setup")
            if row not in pending:
                failures.append(f"{mode}: {count:g} unconstrained endpoints are not listed in {args.pending}")
            elif not setup_report.exists():
                failures.append(f"{mode}: {setup_report} is missing")
            else:
                names = read_endpoints(setup_report)
                listed = listed_endpoints(pending[row]).get(mode)
                if len(names) != count:
                    failures.append(f"{mode}: {setup_report.name} names {len(names)} endpoints for a count of {count:g}")
                elif listed is None:
                    failures.append(f"{mode}: row {row} lists no '{mode} endpoints {{...}}'")
                else:
                    new = sorted(set(names) - listed)
                    if new:
                        failures.append(f"{mode}: {len(new)} unconstrained endpoints not in row {row}: "
                                        + " ".join(new[:10]))
                    else:
                        print(f"check_flow: {mode}: {count:g} unconstrained endpoints, each listed in {row}")

        # Other counts, by figure
        for name in ("unmatched_constraints", "illegal_macros", "unconnected_supply_pins", "unrouted_nets"):
            value = figures.get(name, 0)
            if value <= 0:
                continue
            row = f"flow_{args.level}_{name}"
            listed = dict(MODE_COUNT.findall(pending.get(row, ""))).get(mode)
            if row not in pending:
                failures.append(f"{mode}: {name} {value:g} is not listed in {args.pending}")
            elif listed is None:
                failures.append(f"{mode}: row {row} lists no '{mode} count N'")
            elif value > int(listed):
                failures.append(f"{mode}: {name} {value:g} is more than the {listed} of row {row}")
            else:
                print(f"check_flow: {mode}: {name} {value:g}, within the {listed} of row {row}")

        # Slack, by figure
        for name, kind in (("setup_ps", "setup"), ("hold_ps", "hold")):
            value = figures.get(name)
            if value is None or value >= 0:
                continue
            row = f"flow_{args.level}_{kind}"
            listed = listed_figures(pending.get(row, "")).get((mode, kind))
            if row not in pending:
                failures.append(f"{mode}: {kind} slack {value:g} ps is not listed in {args.pending}")
            elif listed is None:
                failures.append(f"{mode}: row {row} lists no '{mode} {kind} X ps'")
            elif value < listed:
                failures.append(f"{mode}: {kind} slack {value:g} ps is worse than the {listed:g} ps of row {row}")
            else:
                print(f"check_flow: {mode}: {kind} slack {value:g} ps, within the {listed:g} ps of row {row}")

    # Count the router's markers
    if args.drc_report is not None:
        if not args.drc_report.exists():
            failures.append(f"{args.drc_report} is missing")
        else:
            markers = count_drc(args.drc_report)
            print(f"check_flow: {args.level} router markers {markers}")
            row = f"flow_{args.level}_drc"
            listed = MARKERS.findall(pending.get(row, ""))
            if markers > 0 and row not in pending:
                failures.append(f"{markers} router markers are not listed in {args.pending}")
            elif markers > 0 and not listed:
                failures.append(f"row {row} lists no 'N markers'")
            elif markers > 0 and markers > int(listed[0]):
                failures.append(f"{markers} router markers are more than the {listed[0]} of row {row}")

    for failure in failures:
        print(f"check_flow: FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"check_flow: {args.level} {args.stage} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

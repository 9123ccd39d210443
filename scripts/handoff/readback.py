#!/usr/bin/env python3
"""Read-back report of one level's hand-off views."""

import argparse
import os
import re
import sys

import klayout.db as db


def session_lines(path, failures):
    # Summary lines of one timer session, and its faults
    if not os.path.isfile(path):
        failures.append(f"{path}: no log")
        return []
    summary = []
    reading = None
    done = False
    exit_code = None
    for line in open(path, errors="replace"):
        line = line.rstrip()
        if line.startswith("readback: begin "):
            reading = line.split(maxsplit=3)[3]
        elif line.startswith("readback: end "):
            reading = None
        elif line == "readback: done":
            done = True
        elif line.startswith("readback: "):
            summary.append(line[len("readback: "):])
        elif re.match(r"exit (\d+)$", line):
            exit_code = int(line.split()[1])
        if re.match(r"(\[ERROR|Error|ERROR)", line):
            failures.append(f"{os.path.basename(path)}: {line}")
        elif reading and line.startswith("[WARNING"):
            failures.append(f"{os.path.basename(path)}: on reading {reading}: {line}")
    if not done or exit_code != 0:
        failures.append(f"{os.path.basename(path)}: session did not finish (exit {exit_code})")
    return summary


def layout_cells(path, kind, expected, empty, failures):
    # Top cell and child cells as KLayout reads them
    if not os.path.isfile(path):
        failures.append(f"{kind} {path}: missing")
        return []
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append(f"{kind} {path}: {error}")
        return []
    tops = layout.top_cells()
    if len(tops) != 1:
        failures.append(f"{kind} {path}: {len(tops)} top cells, {' '.join(cell.name for cell in tops)}")
        return []
    top = tops[0]
    children = {}
    for instance in top.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    lines = [f"{kind} {path} top cell {top.name}, {layout.cells()} cells, "
             f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um"]
    for name in expected:
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"{kind} {path}: cell {name} is missing")
        elif cell.bbox().empty() and name not in empty:
            failures.append(f"{kind} {path}: cell {name} is empty")
        elif name not in children:
            failures.append(f"{kind} {path}: {top.name} places no {name}")
    vias = sum(count for name, count in children.items() if name.startswith("VIA_"))
    macros = sorted(name for name in children if "ASAP7" not in name and not name.startswith("VIA_"))
    for name in macros:
        cell = layout.cell(name)
        if cell.bbox().empty():
            lines.append(f"  child {name} x{children[name]}, empty")
        else:
            lines.append(f"  child {name} x{children[name]}, {cell.child_cells()} cells below, "
                         f"{cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um")
    standard = [name for name in children if "ASAP7" in name]
    lines.append(f"  child standard cells {sum(children[name] for name in standard)} instances of "
                 f"{len(standard)} masters, {vias} vias")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--expect", default="", help="cells that the GDS must hold")
    parser.add_argument("--empty", default="", help="cells that the kit gives no layout, which may stay empty")
    parser.add_argument("--logs", required=True, help="timer sessions of the read-back")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = [f"Read-back of the {args.level} hand-off views", ""]

    print(f"readback: {args.level} GDS and LEF", flush=True)
    lines += layout_cells(args.gds, "gds", args.expect.split(), args.empty.split(), failures)
    lines += layout_cells(args.lef, "lef", [], [], failures)
    lines.append("")

    for log in args.logs.split():
        print(f"readback: {args.level} {os.path.basename(log)}", flush=True)
        lines.append(f"{os.path.basename(log)}")
        lines += [f"  {line}" for line in session_lines(log, failures)]
    scan = [line for line in lines if "scan flops" in line]
    if scan and all(re.search(r"scan flops 0\b", line) for line in scan):
        failures.append("the netlist holds no scan flop")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"readback {args.level}: {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

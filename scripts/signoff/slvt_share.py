#!/usr/bin/env python3
"""SLVT share of the cells at each level and over the whole cluster."""

import argparse
import os
import re
import sys

# ASAP7 masters end in the flavour: _SL (SLVT), _L (LVT), _R (RVT), _SRAM
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Fill, decap and taps are placed by area and always take the first
# threshold, so counting them would dilute the share. They are left out and
# their number is reported.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
PARTITION = "ingress_port"


def count_cells(path):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    physical = 0
    macros = {}
    in_components = False
    declared = None
    seen = 0
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                in_components = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            seen += 1
            master = line.split()[2]
            if PHYSICAL.match(master):
                physical += 1
                continue
            match = FLAVOUR.search(master)
            if match:
                counts[match.group(1)] += 1
            else:
                macros[master] = macros.get(master, 0) + 1
    if declared is None or seen != declared:
        raise ValueError(f"{path}: read {seen} components, the DEF declares {declared}")
    return counts, physical, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="percent of cells")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []
    levels = {}
    for level, path in (("ingress_port", args.partition_def), ("ingress_cluster", args.top_def)):
        print(f"slvt_share: reading {path}", flush=True)
        try:
            levels[level] = count_cells(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"slvt_share: FAIL {error}")
            sys.exit(1)

    copies = levels["ingress_cluster"][2].get(PARTITION, 0)
    if copies != 8:
        failures.append(f"{copies} {PARTITION} instances in the top, wanted 8")
    masters = set(levels["ingress_port"][2]) | set(levels["ingress_cluster"][2])
    unknown = sorted(master for master in masters if master != PARTITION and not master.startswith("fakeram"))
    if unknown:
        failures.append(f"masters of unknown flavour: {', '.join(unknown[:4])}")

    # Add the partition copies to the top's own cells
    whole = {flavour: levels["ingress_cluster"][0][flavour] + copies * levels["ingress_port"][0][flavour]
             for flavour in levels["ingress_port"][0]}
    rows = [("ingress_port", levels["ingress_port"][0], levels["ingress_port"][1]),
            ("ingress_cluster own", levels["ingress_cluster"][0], levels["ingress_cluster"][1]),
            (f"whole ({copies} copies)", whole,
             levels["ingress_cluster"][1] + copies * levels["ingress_port"][1])]
    lines = ["SLVT share of standard cells, from the final DEFs",
             "Fill, decap and tap cells are left out (placed by area, always the first threshold); macros are not cells.",
             "",
             f"{'level':<22} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7} {'limit':>6}  "
             f"{'physical':>8}  verdict"]
    for name, counts, physical in rows:
        cells = sum(counts.values())
        if not cells:
            failures.append(f"{name}: no cells counted")
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "ok" if share <= args.limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{name}: SLVT {share:.1f}% over {args.limit:g}%")
        lines.append(f"{name:<22} {cells:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {share:>7.1f} "
                     f"{args.limit:>6g}  {physical:>8}  {verdict}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("slvt_share: FAIL" if failures else "slvt_share: PASS")
    with open(os.path.join(args.out, "slvt_share.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

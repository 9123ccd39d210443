#!/usr/bin/env python3
"""Utilization of both final layouts and the channels between partitions."""

# The figures come from the floorplan check's own functions, so utilization
# is read as it reads it (cell area without fill and decap over the core, held
# to the target +/- 2 points) and channels as the gaps in the partition row.
# Only the limits can be given here.

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class Report(floorplan.Report):
    def __init__(self):
        super().__init__()
        self.lines = []

    def passed(self, text):
        super().passed(text)
        self.lines.append(f"  pass  {text}")

    def failed(self, text):
        super().failed(text)
        self.lines.append(f"  FAIL  {text}")

    def noted(self, text):
        super().noted(text)
        self.lines.append(f"  note  {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-utilization", type=float, default=62.0, help="percent")
    parser.add_argument("--partition-utilization", type=float, default=68.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=floorplan.UTILIZATION_TOLERANCE, help="points")
    parser.add_argument("--channel", type=float, default=floorplan.CHANNEL_LIMIT, help="um")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    floorplan.LEVELS["ingress_cluster"]["utilization"] = args.top_utilization
    floorplan.LEVELS["ingress_port"]["utilization"] = args.partition_utilization
    floorplan.UTILIZATION_TOLERANCE = args.tolerance
    floorplan.CHANNEL_LIMIT = args.channel

    # Read the kit's masters and the partition's abstract
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(kit, name) for name in ("fakeram_256x128.lef", "fakeram7_256x256.lef")]
    lefs.append(args.partition_lef)
    for path in lefs + [args.top_def, args.partition_def]:
        if not os.path.isfile(path):
            print(f"utilization: FAIL missing {path}")
            sys.exit(1)
    masters = floorplan.read_lefs(lefs)

    report = Report()
    lines = ["Utilization and channels of the final layouts",
             f"Utilization is cell area without fill and decap over the core, held to the target +/- "
             f"{args.tolerance:g} points as the floorplan check reads it.", ""]
    for level, path in (("ingress_port", args.partition_def), ("ingress_cluster", args.top_def)):
        print(f"utilization: reading {path}", flush=True)
        design = floorplan.read_def(path)
        if design["name"] != level:
            print(f"utilization: FAIL {path} holds {design['name']}, wanted {level}")
            sys.exit(1)
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            print(f"utilization: FAIL no LEF for {', '.join(unknown[:4])}")
            sys.exit(1)
        core = floorplan.core_box(design)
        report.lines.append(f"{level} ({path})")
        floorplan.check_utilization(design, masters, level, core, True, report)
        if level == "ingress_cluster":
            settings = floorplan.read_settings(os.path.join(ROOT, "flow", level, "config.mk"))
            floorplan.check_partitions(design, masters, core, settings, report)
        report.lines.append("")

    lines += report.lines
    lines.append("utilization: FAIL" if report.failures else "utilization: PASS")
    with open(os.path.join(args.out, "utilization.rpt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

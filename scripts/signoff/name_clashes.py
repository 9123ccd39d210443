#!/usr/bin/env python3
"""Copies of a netlist and its SPEF without instances named like nets."""

# OpenSTA reads a SPEF node NAME:N as pin N of instance NAME whenever such an
# instance exists, so a net that shares its name with an instance (the top's
# clock trunk buffers drive nets of their own names) loses its inner nodes.
# Each clashing instance is renamed NAME_cell in both copies.

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
NET = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
SUFFIX = "_cell"


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def top_module_names(path, top):
    instances = {}
    nets = set()
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[plain(match.group(2))] = match.group(2)
                continue
            match = NET.match(line)
            if match:
                nets.add(plain(match.group(1)))
    return instances, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()
    for path in (args.netlist, args.spef):
        if not os.path.isfile(path):
            sys.exit(f"name_clashes: FAIL missing {path}")

    # Find instances named like nets
    instances, nets = top_module_names(args.netlist, args.top)
    if not instances:
        sys.exit(f"name_clashes: FAIL no instances of {args.top} in {args.netlist}")
    clashes = sorted(set(instances) & nets)
    print(f"name_clashes: {args.top}, {len(instances)} instances, {len(clashes)} named like a net")
    os.makedirs(args.out, exist_ok=True)
    netlist_out = os.path.join(args.out, os.path.basename(args.netlist))
    spef_out = os.path.join(args.out, os.path.basename(args.spef))
    if not clashes:
        for source, copy in ((args.netlist, netlist_out), (args.spef, spef_out)):
            if os.path.lexists(copy):
                os.remove(copy)
            os.symlink(os.path.abspath(source), copy)
        print(f"name_clashes: nothing renamed, links written in {args.out}")
        return

    # Rename the instances in the netlist
    renamed = 0
    clash_set = set(clashes)
    with open(args.netlist) as source, open(netlist_out, "w") as copy:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS and plain(match.group(2)) in clash_set:
                name = match.group(2)
                line = line[:match.start(2)] + name + SUFFIX + line[match.end(2):]
                renamed += 1
            copy.write(line)
    if renamed != len(clashes):
        sys.exit(f"name_clashes: FAIL renamed {renamed} instances, wanted {len(clashes)}")

    # Find which name map entries the SPEF uses as nets
    net_indices = set()
    with open(args.spef) as source:
        for line in source:
            if line.startswith("*D_NET "):
                net_indices.add(line.split()[1])

    # Rename the instance entries of the name map
    mapped = 0
    in_map = False
    with open(args.spef) as source, open(spef_out, "w") as copy:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"^\*\d+\s", line):
                in_map = False
            if in_map:
                words = line.split()
                if len(words) == 2 and plain(words[1]) in clash_set and words[0] not in net_indices:
                    line = f"{words[0]} {words[1]}{SUFFIX}\n"
                    mapped += 1
            copy.write(line)
    if mapped != len(clashes):
        sys.exit(f"name_clashes: FAIL renamed {mapped} SPEF name map entries, wanted {len(clashes)}")
    print(f"name_clashes: renamed {renamed} instances ({', '.join(clashes[:4])} ...) in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Per-lane capture budget of every port, from the flat timing session."""

import argparse
import os
import re
import sys

PORTS = 8
LANES = 4
LANE_BITS = 64
PIN = re.compile(r"^rx(\d)_lane_(data|start|marker)\[(\d+)\]$")


def lane_pins(port):
    # 64 data bits, then the block-start and marker flags of each lane
    pins = {}
    for index in range(LANES * LANE_BITS):
        pins[f"rx{port}_lane_data[{index}]"] = index // LANE_BITS
    for lane in range(LANES):
        pins[f"rx{port}_lane_start[{lane}]"] = lane
        pins[f"rx{port}_lane_marker[{lane}]"] = lane
    return pins


def partition_loads(path):
    # Lane pins that the partition's own netlist connects to anything
    used = set()
    text = open(path).read()
    for kind in ("data", "start", "marker"):
        used.update(f"{kind}[{index}]" for index in re.findall(rf"\(rx_lane_{kind}\[(\d+)\]\)", text))
    return used


def read_paths(path):
    paths = {"max": {}, "min": {}}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6 or words[3] not in paths:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
            port, pin, endpoint, analysis = words[:4]
            data, clock = float(words[4]), float(words[5])
            if not PIN.match(pin) or int(PIN.match(pin).group(1)) != int(port):
                raise ValueError(f"{path}:{number}: {pin} is no lane pin of port {port}")
            paths[analysis].setdefault(pin, []).append((endpoint, data - clock))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="output folder of flat_timing.py")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--lane-spread", type=float, default=40.0)
    parser.add_argument("--port-spread", type=float, default=80.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.partition_netlist):
        print(f"lane_budget: FAIL missing {args.partition_netlist}")
        sys.exit(1)
    used = partition_loads(args.partition_netlist)
    failures = []
    notes = set()
    lines = ["Per-lane capture budget of ingress_cluster, flat across its partitions (ps)",
             "",
             "Each lane is launched on the falling edge of its rx_clk. For every lane pin, the offset is the data",
             "delay from the pin to its capture flop's D less the rx_clk arrival at that flop's CLK, as the setup",
             "check pairs them (late data, early clock). The hold check's pairing (early data, late clock) gives",
             "the hold spread. Min, max and spread are of the setup pairing. The limits are a spread of "
             f"{args.lane_spread:g} ps",
             f"within a lane and {args.port_spread:g} ps across a port's lanes, in both pairings and at every corner.",
             ""]

    for corner in args.corners.split():
        print(f"lane_budget: reading the {corner} corner", flush=True)
        try:
            paths = read_paths(os.path.join(args.flat, f"lane_paths_{corner}.txt"))
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue
        lines.append(f"{corner} corner")
        lines.append(f"  {'port':>4} {'lane':>4} {'bits':>5} {'min':>8} {'max':>8} {'spread':>7} "
                     f"{'hold spread':>12}  verdict")
        for port in range(PORTS):
            port_offsets = {"max": [], "min": []}
            for lane in range(LANES):
                offsets = {"max": [], "min": []}
                for pin, pin_lane in lane_pins(port).items():
                    if pin_lane != lane:
                        continue
                    inside = re.sub(r"^rx\d_lane_", "", pin)
                    for analysis in ("max", "min"):
                        found = paths[analysis].get(pin, [])
                        if not found:
                            if inside in used:
                                failures.append(f"{corner}: {pin} reaches no capture flop in the {analysis} analysis")
                            else:
                                notes.add(f"rx_lane_{inside} is not connected inside the partition, so "
                                          f"rx*_lane_{inside} has no capture flop")
                            continue
                        if len(found) > 1:
                            failures.append(f"{corner}: {pin} reaches {len(found)} flops, "
                                            f"{', '.join(endpoint for endpoint, _ in found[:3])}")
                        offsets[analysis].append(found[0][1])
                if not offsets["max"] or not offsets["min"]:
                    failures.append(f"{corner}: port {port} lane {lane} has no capture paths")
                    continue
                setup = max(offsets["max"]) - min(offsets["max"])
                hold = max(offsets["min"]) - min(offsets["min"])
                verdict = "ok" if max(setup, hold) <= args.lane_spread else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{corner}: port {port} lane {lane} spread {setup:.1f} setup, {hold:.1f} hold")
                lines.append(f"  {port:>4} {lane:>4} {len(offsets['max']):>5} {min(offsets['max']):>8.1f} "
                             f"{max(offsets['max']):>8.1f} {setup:>7.1f} {hold:>12.1f}  {verdict}")
                for analysis in port_offsets:
                    port_offsets[analysis] += offsets[analysis]
            if not port_offsets["max"] or not port_offsets["min"]:
                continue
            setup = max(port_offsets["max"]) - min(port_offsets["max"])
            hold = max(port_offsets["min"]) - min(port_offsets["min"])
            verdict = "ok" if max(setup, hold) <= args.port_spread else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{corner}: port {port} spread {setup:.1f} setup, {hold:.1f} hold across its lanes")
            lines.append(f"  {port:>4} {'all':>4} {len(port_offsets['max']):>5} {min(port_offsets['max']):>8.1f} "
                         f"{max(port_offsets['max']):>8.1f} {setup:>7.1f} {hold:>12.1f}  {verdict}")
        lines.append("")

    lines += [f"note: {note}" for note in sorted(notes)]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("lane_budget: FAIL" if failures else "lane_budget: PASS")
    with open(os.path.join(args.out, "lane_budget.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

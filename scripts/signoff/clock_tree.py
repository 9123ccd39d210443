#!/usr/bin/env python3
"""Clock insertion and skew across both levels, from the flat timing session."""

import argparse
import os
import re
import sys

# The cfg_clk divider is clocked from the core trunk ahead of the tree on
# purpose and times only itself, so it is listed apart from the core_clk sinks.
DIVIDER = re.compile(r"^u_cfg_divider\.")


def read_clock_pins(path):
    pins = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
            pins[words[0]] = (words[1].split(","), float(words[2]), float(words[3]))
    if not pins:
        raise ValueError(f"{path}: no clock pins")
    return pins


def read_capture_pins(path):
    # Capture flops of each port, with their late clock arrival, from the lane paths of the same session
    # The rx clock mux passes both edges of rx_clk to its pin in the timer, so a clock pin's latest rising
    # arrival there is that of the falling edge, half a period late. The hold paths' capture clock is the
    # late arrival of the rising edge alone.
    captures = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
            instance = words[2].rsplit("/", 1)[0]
            flops = captures.setdefault(int(words[0]), {})
            flops.setdefault(instance, None)
            if words[3] == "min":
                late = float(words[5])
                flops[instance] = late if flops[instance] is None else max(flops[instance], late)
    return captures


def spread(group):
    late = [pin[1] for pin in group.values()]
    early = [pin[2] for pin in group.values()]
    return max(late), min(late), min(early)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="output folder of flat_timing.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--judge", default="SS", help="corner at which the limits bind")
    parser.add_argument("--core-insertion", type=float, default=650.0)
    parser.add_argument("--core-skew", type=float, default=120.0)
    parser.add_argument("--cfg-insertion", type=float, default=765.0)
    parser.add_argument("--rx-insertion", type=float, default=380.0)
    parser.add_argument("--rx-skew", type=float, default=60.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lines = ["Clock insertion and skew, flat across ingress_cluster and its partitions (ps)",
             f"The limits bind at {args.judge}, the corner of the specification's targets; other corners are shown.",
             "Insertion is the latest late arrival at a sink, counted from the clock's edge at the port's outside",
             "driver, so the SDC's driving cell is included. Skew is the spread of the late",
             "arrivals; the spread from the earliest early arrival, which adds the 5% derates, is shown beside it.",
             ""]
    failures = []

    for corner in args.corners.split():
        judged = corner == args.judge
        print(f"clock_tree: reading the {corner} corner", flush=True)
        try:
            pins = read_clock_pins(os.path.join(args.flat, f"clock_pins_{corner}.txt"))
            captures = read_capture_pins(os.path.join(args.flat, f"lane_paths_{corner}.txt"))
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue

        def check(label, value, limit):
            verdict = "ok" if value <= limit else ("FAIL" if judged else "over")
            if verdict == "FAIL":
                failures.append(f"{corner} {label} {value:.1f} ps over {limit:g} ps")
            return f"{value:8.1f} (limit {limit:g}) {verdict}"

        lines.append(f"{corner} corner{' (judged)' if judged else ''}")

        # core_clk: every flop and SRAM at both levels
        core = {name: pin for name, pin in pins.items() if "core_clk" in pin[0] and not DIVIDER.match(name)}
        divider = {name: pin for name, pin in pins.items() if DIVIDER.match(name)}
        unclocked = [name for name, pin in pins.items() if pin[0] == ["none"]]
        if not core:
            failures.append(f"{corner}: no core_clk sinks")
            continue
        srams = sum(1 for name in core if name.endswith("/clk"))
        partition = sum(1 for name in core if name.startswith("u_port"))
        latest, earliest, earliest_early = spread(core)
        lines.append(f"  core_clk  {len(core)} sinks ({partition} in partitions, {srams} SRAMs)")
        lines.append(f"    insertion {check('core_clk insertion', latest, args.core_insertion)}")
        lines.append(f"    skew      {check('core_clk skew', latest - earliest, args.core_skew)}"
                     f"   earliest {earliest:.1f}, with derates {latest - earliest_early:.1f}")
        for group, names in (("top flops", [n for n in core if not n.startswith("u_port") and not n.endswith("/clk")]),
                             ("SRAMs", [n for n in core if n.endswith("/clk")]),
                             ("partitions", [n for n in core if n.startswith("u_port")])):
            if names:
                values = [core[name][1] for name in names]
                lines.append(f"    {group:<11} {min(values):8.1f} to {max(values):8.1f}")
        if divider:
            values = [pin[1] for pin in divider.values()]
            lines.append(f"    cfg_clk divider (apart) {min(values):.1f} to {max(values):.1f}")
        if unclocked:
            lines.append(f"    {len(unclocked)} register clock pins carry no clock, {', '.join(unclocked[:3])}")

        # cfg_clk
        cfg = {name: pin for name, pin in pins.items() if "cfg_clk" in pin[0]}
        if not cfg:
            failures.append(f"{corner}: no cfg_clk sinks")
        else:
            latest, earliest, _ = spread(cfg)
            lines.append(f"  cfg_clk   {len(cfg)} sinks, skew {latest - earliest:.1f}")
            lines.append(f"    insertion {check('cfg_clk insertion', latest, args.cfg_insertion)}")

        # rx_clk of each port, at its capture flops
        for port in range(8):
            flops = captures.get(port, {})
            group = {}
            for flop, late in flops.items():
                pin = pins.get(f"{flop}/CLK")
                if pin is None or f"rx_clk{port}" not in pin[0] or late is None:
                    failures.append(f"{corner}: capture flop {flop} has no rx_clk{port} arrival")
                    continue
                group[flop] = (pin[0], late, pin[2])
            if not group:
                failures.append(f"{corner}: no capture flops of port {port}")
                continue
            latest, earliest, _ = spread(group)
            lines.append(f"  rx_clk{port}   {len(group)} capture flops")
            lines.append(f"    insertion {check(f'rx_clk{port} insertion', latest, args.rx_insertion)}")
            lines.append(f"    skew      {check(f'rx_clk{port} skew', latest - earliest, args.rx_skew)}")
        lines.append("")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("clock_tree: FAIL" if failures else "clock_tree: PASS")
    with open(os.path.join(args.out, "clock_tree.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

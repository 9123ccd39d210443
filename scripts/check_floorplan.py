#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys

LEVELS = {
    "ingress_cluster": {"utilization": 62.0, "top_layer": "M7", "chains": 32},
    "ingress_port": {"utilization": 68.0, "top_layer": "M6", "chains": 4},
}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
NORTH_GAP_LIMIT = 5.0
SRAM_ORIENTATIONS = {"N", "FN"}
EXCLUDED_MASTERS = ("FILLER", "DECAP")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin sides by port name, first match wins
TOP_SIDES = [
    (r"rx_clk\d|rx\d_|credit\d_", "north"),
    (r"eg\d_", "south"),
    (r"axi_|cfg_", "east"),
    (r"core_clk|rst_n|scan_|test_mode", "west"),
]
PARTITION_SIDES = [
    (r"rx_|credit_", "north"),
    (r".", "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, text):
        print(f"  pass  {text}")

    def failed(self, text):
        print(f"  FAIL  {text}")
        self.failures += 1

    def noted(self, text):
        print(f"  note  {text}")

    def check(self, condition, text):
        self.passed(text) if condition else self.failed(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    masters = {}
    current = None
    pin = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not current["class"]:
                current["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": set(), "rows": 0}
    section = None
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["name"] = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / design["units"] for v in die.groups()]
    for statement in text.split(";"):
        words = statement.split()
        while len(words) > 1 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "ROW":
            design["rows"] += 1
            design.setdefault("row_boxes", []).append((int(words[3]), int(words[4])))
            continue
        if section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None}
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                index = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
                component["status"] = words[index]
                component["x"] = int(words[index + 2]) / design["units"]
                component["y"] = int(words[index + 3]) / design["units"]
                component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"direction": None, "place": None, "layer": None}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[index + 2]) / design["units"], int(words[index + 3]) / design["units"])
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
                design["wires"].add(layer)
    return design


def core_box(design):
    # Rows give the core; the die stands in for a DEF without rows
    boxes = design.get("row_boxes")
    if not boxes:
        return design["die"]
    units = design["units"]
    return [min(x for x, _ in boxes) / units, min(y for _, y in boxes) / units,
            design["die"][2] - min(x for x, _ in boxes) / units, design["die"][3] - min(y for _, y in boxes) / units]


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component.get("orient") in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_utilization(design, masters, level, core, final, report):
    area = 0.0
    for name, component in design["components"].items():
        if component["master"].startswith(EXCLUDED_MASTERS):
            continue
        width, height = masters[component["master"]]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = LEVELS[level]["utilization"]
    text = f"utilization {utilization:.1f}% of a {core_area:,.0f} um2 core, target {target:.0f}% +/- 2"
    if abs(utilization - target) <= UTILIZATION_TOLERANCE:
        report.passed(text)
    elif final:
        report.failed(text)
    else:
        report.noted(text + " (judged on the final layout only)")


def check_macros(design, masters, report):
    srams = {name: c for name, c in design["components"].items() if c["master"].startswith("fakeram")}
    if not srams:
        report.noted("no SRAMs")
        return
    for name, component in srams.items():
        if component["status"] is None:
            report.failed(f"{name} is not placed")
    wrong = [f"{name} {c['orient']}" for name, c in srams.items() if c.get("orient") not in SRAM_ORIENTATIONS]
    report.check(not wrong, f"SRAM orientation R0 or MY on {len(srams)} SRAMs" + (f": {', '.join(wrong[:4])}" if wrong else ""))

    # Pair each mirrored SRAM with the R0 copy whose pin edge faces it across the channel
    boxes = {name: footprint(c, masters) for name, c in srams.items() if c["status"]}
    unpaired = []
    for name, component in srams.items():
        if name not in boxes:
            continue
        box = boxes[name]
        pins_right = component.get("orient") == "FN"
        partner = None
        for other, other_box in boxes.items():
            if other == name or srams[other]["master"] != component["master"] or other_box[1] != box[1]:
                continue
            facing = (srams[other].get("orient") == "N") if pins_right else (srams[other].get("orient") == "FN")
            gap = other_box[0] - box[2] if pins_right else box[0] - other_box[2]
            if facing and gap > 0 and (partner is None or gap < partner[1]):
                partner = (other, gap)
        if partner is None:
            unpaired.append(name)
            continue
        between = [n for n, b in boxes.items() if n not in (name, partner[0]) and b[1] < box[3] and b[3] > box[1]
                   and min(box[2], boxes[partner[0]][2]) <= b[0] < max(box[0], boxes[partner[0]][0])]
        if between:
            unpaired.append(name)
    report.check(not unpaired, f"SRAMs in mirrored pairs with pins facing a shared channel"
                 + (f": {len(unpaired)} unpaired, {', '.join(sorted(unpaired)[:4])}" if unpaired else ""))


def check_pins(design, level, report):
    die = design["die"]
    sides = TOP_SIDES if level == "ingress_cluster" else PARTITION_SIDES
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["direction"] is None or name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        port = re.sub(r"\[\d+\]$", "", name)
        wanted = next((s for pattern, s in sides if re.match(pattern, port)), None)
        if wanted and side != wanted:
            wrong.append(f"{name} on {side}, wanted {wanted}")
    report.check(not unplaced, f"every pin placed" + (f": {len(unplaced)} not, {', '.join(unplaced[:4])}" if unplaced else ""))
    report.check(not wrong, f"pin sides on {len(design['pins'])} pins" + (f": {len(wrong)} wrong, {'; '.join(wrong[:4])}" if wrong else ""))


def check_partitions(design, masters, core, settings, report):
    partitions = sorted(((name, c) for name, c in design["components"].items() if c["master"] == "ingress_port"),
                        key=lambda item: int(re.search(r"(\d+)", item[0]).group(1)))
    if len(partitions) != 8:
        report.failed(f"{len(partitions)} partitions, wanted 8")
        return
    boxes = [footprint(c, masters) for _, c in partitions]
    in_order = all(boxes[i][2] <= boxes[i + 1][0] for i in range(7))
    report.check(in_order, "partitions u_port0 to u_port7 from west to east")
    one_row = len({round(box[1], 3) for box in boxes}) == 1
    north_gap = core[3] - max(box[3] for box in boxes)
    report.check(one_row and 0 <= north_gap <= NORTH_GAP_LIMIT,
                 f"partitions in one row, {north_gap:.2f} um below the north core edge (at most {NORTH_GAP_LIMIT})")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(7)]
    report.check(max(channels) <= CHANNEL_LIMIT,
                 f"channels between partitions {min(channels):.2f} to {max(channels):.2f} um (at most {CHANNEL_LIMIT})")
    setting = settings.get("PARTITION_CHANNEL")
    if setting is not None:
        report.check(float(setting) <= CHANNEL_LIMIT, f"PARTITION_CHANNEL {setting} um in the settings")


def check_keepout(design, masters, core, settings, report):
    width, height = (float(v) for v in settings.get("SOUTHWEST_KEEPOUT", "20 40").split())
    keepout = (core[0], core[1], core[0] + width, core[1] + height)
    inside = [name for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK" and c["status"]
              and (lambda b: b[0] < keepout[2] and b[2] > keepout[0] and b[1] < keepout[3] and b[3] > keepout[1])(footprint(c, masters))]
    report.check(not inside, f"southwest corner {width:g} x {height:g} um free of macros"
                 + (f": {', '.join(inside[:4])}" if inside else ""))


def check_layers(design, level, settings, report):
    wanted = LEVELS[level]["top_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting is None:
        report.failed("MAX_ROUTING_LAYER missing from the settings")
    else:
        report.check(setting == wanted, f"MAX_ROUTING_LAYER {setting} in the settings, wanted {wanted}")
    above = sorted(layer for layer in design["wires"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(wanted))
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    above += sorted(layer for layer in pin_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(wanted))
    if design["wires"]:
        report.check(not above, f"signal wires and pins on {wanted} or below" + (f": {', '.join(above)}" if above else ""))
    else:
        report.check(not above, f"pins on {wanted} or below (no signal wires yet)" + (f": {', '.join(above)}" if above else ""))


def check_scan(design, masters, level, settings, report):
    # Trace each chain from its scan_in port through scan flops, buffers and partitions to a scan_out port
    loads = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                is_load = design["pins"].get(pin, {}).get("direction") == "OUTPUT"
            else:
                master = design["components"][instance]["master"]
                is_load = masters[master]["pins"].get(re.sub(r"\\", "", pin)) == "INPUT"
            if is_load:
                loads.setdefault(net, []).append((instance, pin))

    def next_output(instance, pin):
        master = design["components"][instance]["master"]
        if master == "ingress_port" and pin.startswith("scan_in"):
            return pin.replace("scan_in", "scan_out")
        if master.startswith("SDF") and pin == "SI":
            return "QN" if "QN" in masters[master]["pins"] else "Q"
        return None

    def next_stage(net):
        # Search through buffers, inverters and lockup latches for a scan_out port or the next stage of the chain
        found = None
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return ("PIN", pin)
                elif next_output(instance, pin):
                    found = found or (instance, pin)
                elif re.match(r"(BUF|HB|INV|CKINV)", design["components"][instance]["master"]) and pin == "A":
                    queue.append(net_of.get((instance, "Y")))
                elif design["components"][instance]["master"].startswith("DLL") and pin == "D":
                    # A lockup latch passes the chain's bit on where the chain changes tree
                    queue.append(net_of.get((instance, "Q")))
        return found

    chains = 0
    ports = sorted((p for p in design["pins"] if p.startswith("scan_in")), key=lambda p: int(re.sub(r"\D", "", p) or 0))
    broken = []
    misrouted = []
    stitched = set()
    for port in ports:
        net = net_of.get(("PIN", port))
        ended = False
        through = []
        for _ in range(200000):
            stage = next_stage(net) if net else None
            if stage is None:
                break
            instance, pin = stage
            if instance == "PIN":
                ended = True
                break
            if design["components"][instance]["master"] == "ingress_port":
                through.append(f"{instance}/{pin}")
            else:
                stitched.add(instance)
            net = net_of.get((instance, next_output(instance, pin)))
        if ended:
            chains += 1
        else:
            broken.append(port)

        # Chain c of the top runs through chain c % 4 of partition u_port{c / 4}
        if level == "ingress_cluster" and ended:
            chain = int(re.sub(r"\D", "", port))
            per_port = LEVELS["ingress_port"]["chains"]
            wanted_pin = f"u_port{chain // per_port}/scan_in[{chain % per_port}]"
            if [re.sub(r"\\", "", name) for name in through] != [wanted_pin]:
                misrouted.append(f"{port} through {', '.join(through) or 'no partition'}")
    wanted = LEVELS[level]["chains"]
    setting = settings.get("SCAN_CHAINS")
    if setting is None:
        report.failed("SCAN_CHAINS missing from the settings")
    else:
        report.check(int(setting) == wanted, f"SCAN_CHAINS {setting} in the settings, wanted {wanted}")
    report.check(chains == wanted, f"{chains} scan chains traced from scan_in to scan_out, wanted {wanted}"
                 + (f": broken at {', '.join(broken[:4])}" if broken else ""))
    if level == "ingress_cluster":
        report.check(not misrouted, "each chain runs through its own partition chain"
                     + (f": {'; '.join(misrouted[:4])}" if misrouted else ""))
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    report.check(scan_flops <= stitched, f"{len(stitched & scan_flops)} of {len(scan_flops)} scan flops on the chains"
                 + (f": {', '.join(sorted(scan_flops - stitched)[:4])} left out" if scan_flops - stitched else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of ingress_cluster or ingress_port")
    parser.add_argument("--config", help="the level's config.mk (default: flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with masters beyond the kit's (default for the partition: its built abstract)")
    parser.add_argument("--final", action="store_true", help="judge utilization (the final layout)")
    args = parser.parse_args()

    # Read the inputs
    report = Report()
    if not os.path.isfile(args.def_file):
        sys.exit(f"check_floorplan: no DEF at {args.def_file}")
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    level = design["name"]
    if level not in LEVELS:
        sys.exit(f"check_floorplan: unknown level {level}")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = args.config or os.path.join(root, "flow", level, "config.mk")
    if not os.path.isfile(config):
        sys.exit(f"check_floorplan: no settings at {config}")
    settings = read_settings(config)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(kit, name) for name in ("fakeram_256x128.lef", "fakeram7_256x256.lef")] + args.lef
    partition_lefs = [os.path.join(root, "build", "flow", "ingress_port", "results", "asap7", "ingress_port", "base",
                                   "ingress_port.lef"),
                      os.path.join(root, "build", "flow", "ingress_cluster", "abstract", "ingress_port.lef")]
    if level == "ingress_cluster" and not any("ingress_port" in os.path.basename(path) for path in args.lef):
        lefs += [path for path in partition_lefs if os.path.isfile(path)][:1]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"check_floorplan: missing LEF {missing[0]}")
    masters = read_lefs(lefs)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:4])} (give it with --lef)")
    core = core_box(design)
    print(f"check_floorplan: {level}, {len(design['components'])} instances, {len(design['pins'])} pins, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, settings {config}")

    # Hold the layout to the floorplan
    print("check_floorplan: utilization")
    check_utilization(design, masters, level, core, args.final, report)
    print("check_floorplan: macros")
    check_macros(design, masters, report)
    print("check_floorplan: pins")
    check_pins(design, level, report)
    if level == "ingress_cluster":
        print("check_floorplan: partitions and channels")
        check_partitions(design, masters, core, settings, report)
        print("check_floorplan: southwest corner")
        check_keepout(design, masters, core, settings, report)
    print("check_floorplan: routing layers")
    check_layers(design, level, settings, report)
    print("check_floorplan: scan chains")
    check_scan(design, masters, level, settings, report)

    if report.failures:
        print(f"check_floorplan: {report.failures} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()

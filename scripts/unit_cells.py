#!/usr/bin/env python3
"""Top-level cells by unit."""

import argparse
import re
import sys
from collections import Counter, defaultdict

STD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK"}


def is_clock_pin(sink):
    kind, _, pin = sink
    if kind == "cell":
        return pin in CLOCK_PINS
    return "clk" in pin.lower()


class ParseError(Exception):
    pass


def progress(message):
    print(f"unit_cells: {message}", file=sys.stderr, flush=True)


def unit_of_name(name):
    """Unit of a cell that kept its name, or None for a generated name."""
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    # Generate blocks carry an index that only repeats the same unit.
    if head.startswith("g_"):
        head = re.sub(r"\[\d+\]$", "", head)
    return head


def sink_label(kind, name):
    stem = name.split(".", 1)[0] if kind == "macro" else re.split(r"[_\[]", name, 1)[0]
    stem = re.sub(r"\d+", "N", stem)
    return f"to {stem} macros" if kind == "macro" else f"to {stem}* pins"


# Verilog netlist

def read_verilog(path):
    progress(f"reading netlist {path}")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\s", text, flags=re.M):
        raise ParseError("no module statement")

    masters = {}
    connections = []
    outputs = set()
    inputs = set()
    statement_pattern = re.compile(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            names = re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1])
            for port in names.split(","):
                (outputs if keyword == "output" else inputs).add(port.strip())
            continue
        if keyword == "assign":
            raise ParseError("assign statements are not handled")
        match = statement_pattern.match(statement)
        if not match:
            raise ParseError(f"cannot read statement: {statement[:80]}")
        master, instance, body = match.groups()
        instance = instance.lstrip("\\")
        masters[instance] = master
        for pin, net in pin_pattern.findall(body):
            net = net.strip()
            # Split a concatenation into one pin bit per net, MSB first.
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                named_bits = [(f"{pin}[{len(bits) - 1 - index}]", bit)
                              for index, bit in enumerate(bits)]
            else:
                named_bits = [(pin, net)]
            for bit_pin, bit in named_bits:
                if bit and not re.match(r"\d+'", bit):
                    connections.append((bit.lstrip("\\"), instance, bit_pin))

    if not masters:
        raise ParseError("no cell instances")
    nets = defaultdict(list)
    for net, instance, pin in connections:
        nets[net].append((instance, pin))
    for net in nets:
        port = re.sub(r"\[\d+\]$", "", net)
        if port in inputs or port in outputs:
            nets[net].append(("PIN", net))
    port_directions = {}
    for net in nets:
        port = re.sub(r"\[\d+\]$", "", net)
        if port in outputs:
            port_directions[net] = "OUTPUT"
        elif port in inputs:
            port_directions[net] = "INPUT"
    return masters, nets, port_directions


# DEF layout

def read_def(path):
    progress(f"reading layout {path}")
    masters = {}
    nets = {}
    port_directions = {}
    section = None
    record = []
    declared = {}

    def unescape(name):
        return name.replace("\\", "")

    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        declared[name] = int(stripped.split()[1])
                        record = []
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                record = stripped.split()
            else:
                record.extend(stripped.split())
            if not stripped.endswith(";") or not record:
                continue

            if section == "COMPONENTS":
                masters[unescape(record[1])] = record[2]
            elif section == "PINS":
                if "DIRECTION" in record:
                    direction = record[record.index("DIRECTION") + 1]
                    port_directions[unescape(record[1])] = direction
            elif section == "NETS":
                pins = []
                index = 2
                while index + 3 < len(record) and record[index] == "(":
                    pins.append((unescape(record[index + 1]), unescape(record[index + 2])))
                    index += 4
                nets[unescape(record[1])] = [
                    ("PIN", pin) if instance == "PIN" else (instance, pin)
                    for instance, pin in pins
                ]
            record = []
            if len(masters) and len(masters) % 200000 == 0 and section == "COMPONENTS":
                progress(f"{len(masters)} components read")

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise ParseError(f"no {name} section")
    if len(masters) != declared["COMPONENTS"]:
        raise ParseError(f"{len(masters)} components read, {declared['COMPONENTS']} declared")
    if len(nets) != declared["NETS"]:
        raise ParseError(f"{len(nets)} nets read, {declared['NETS']} declared")
    return masters, nets, port_directions


# Attribution

def attribute(masters, nets, port_directions):
    cells = {name: master for name, master in masters.items()
             if STD_CELL.search(master) and not PHYSICAL.match(master)}
    macros = {name for name, master in masters.items() if not STD_CELL.search(master)}
    registers = {name for name, master in cells.items() if REGISTER.match(master)}
    progress(f"{len(cells)} cells, {len(registers)} registers, {len(macros)} macros")

    # Name the unit of every register and of every cell that kept its name.
    named = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit is None and name in registers:
            unit = "top-level registers"
        if unit is not None:
            named[name] = unit

    # Index every end point the walk can stop at, grouped by unit.
    terminal_units = {}
    for name, unit in named.items():
        terminal_units[("cell", name)] = unit
    for name in macros:
        terminal_units[("macro", name)] = sink_label("macro", name)
    for port, direction in port_directions.items():
        if direction == "OUTPUT":
            terminal_units[("port", port)] = sink_label("port", port)
    ordered = sorted(terminal_units, key=lambda key: (terminal_units[key], key))
    terminal_index = {key: index for index, key in enumerate(ordered)}
    unit_ranges = {}
    for index, key in enumerate(ordered):
        unit = terminal_units[key]
        start, _ = unit_ranges.get(unit, (index, index))
        unit_ranges[unit] = (start, index + 1)

    # Build the fanout of every generated cell.
    fanout = defaultdict(list)
    clock_only = {}
    undriven = 0
    for net, pins in nets.items():
        drivers = [(instance, pin) for instance, pin in pins
                   if instance in cells and pin in OUTPUT_PINS]
        if not drivers:
            continue
        if len(drivers) > 1:
            raise ParseError(f"net {net} has {len(drivers)} cell drivers")
        driver = drivers[0][0]
        for instance, pin in pins:
            if (instance, pin) == drivers[0]:
                continue
            if instance == "PIN":
                if port_directions.get(pin) == "OUTPUT":
                    fanout[driver].append(("port", pin, pin))
            elif instance in macros:
                fanout[driver].append(("macro", instance, pin))
            elif instance in named:
                fanout[driver].append(("cell", instance, pin))
            elif instance in cells:
                fanout[driver].append(("walk", instance, pin))
            else:
                undriven += 1

    # Walk generated cells in reverse topological order. A cell's reach is a
    # bit mask of the end points that its fanout meets first.
    generated = [name for name in cells if name not in named]
    progress(f"walking the fanout of {len(generated)} generated cells")
    reach = {}
    clock_cell = {}
    state = {}
    for number, root in enumerate(generated, 1):
        if number % 25000 == 0:
            progress(f"{number} cells walked")
        if root in reach:
            continue
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                mask = 0
                clocked = bool(fanout[name])
                for sink in fanout[name]:
                    if sink[0] == "walk":
                        mask |= reach.get(sink[1], 0)
                        clocked = clocked and clock_cell.get(sink[1], False)
                    else:
                        key = sink[:2]
                        mask |= 1 << terminal_index[key]
                        clocked = clocked and is_clock_pin(sink)
                reach[name] = mask
                clock_cell[name] = clocked
                state[name] = 2
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            for sink in fanout[name]:
                if sink[0] == "walk" and not state.get(sink[1]):
                    stack.append((sink[1], False))

    # Take the unit that holds most of the end points reached. Registers and
    # named cells outvote pins and macros.
    named_units = sorted(set(named.values()))
    other_units = sorted(set(unit_ranges) - set(named_units))
    totals = defaultdict(Counter)
    for name, unit in named.items():
        totals[unit]["registers" if name in registers else "named"] += 1
    for name in generated:
        mask = reach[name]
        unit = "unconnected"
        for group in (named_units, other_units):
            best = 0
            for candidate in group:
                start, end = unit_ranges[candidate]
                count = ((mask >> start) & ((1 << (end - start)) - 1)).bit_count()
                if count > best:
                    best, unit = count, candidate
            if best:
                break
        totals[unit]["clock" if clock_cell[name] else "logic"] += 1
    return totals, len(cells), len(macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF layout (.def)")
    parser.add_argument("--merge", action="append", default=[], metavar="PATTERN",
                        help="merge units whose names match PATTERN into one row, as"
                             " NAME=REGEX (for example channels=u_channel\\d)")
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            design = read_def(arguments.design)
        elif arguments.design.endswith(".v"):
            design = read_verilog(arguments.design)
        else:
            raise ParseError("input must end in .v or .def")
        totals, cell_count, macro_count = attribute(*design)
    except (OSError, ValueError, KeyError, ParseError) as error:
        print(f"unit_cells: FAIL {arguments.design}: {error}", file=sys.stderr)
        sys.exit(1)

    merges = []
    for rule in arguments.merge:
        label, _, pattern = rule.partition("=")
        merges.append((label, re.compile(pattern)))
    rows = defaultdict(Counter)
    for unit, counts in totals.items():
        label = next((label for label, pattern in merges if pattern.fullmatch(unit)), unit)
        rows[label].update(counts)

    columns = ("registers", "named", "logic", "clock")
    print(f"{'unit':<28}" + "".join(f"{column:>11}" for column in columns) + f"{'total':>11}")
    grand = Counter()
    for unit in sorted(rows, key=lambda unit: -sum(rows[unit].values())):
        counts = rows[unit]
        grand.update(counts)
        print(f"{unit:<28}" + "".join(f"{counts[column]:>11}" for column in columns)
              + f"{sum(counts.values()):>11}")
    print(f"{'total':<28}" + "".join(f"{grand[column]:>11}" for column in columns)
          + f"{sum(grand.values()):>11}")
    print(f"{cell_count} cells without fill and taps, {macro_count} macros")
    if sum(grand.values()) != cell_count:
        print("unit_cells: FAIL rows do not add up to the cell count", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

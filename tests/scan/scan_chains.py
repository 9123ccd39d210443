#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDC)")
LOCKUP = re.compile(r"^DLLx")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"|\{[^}]*\})\s*\)")


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.ports = set()
        self.scan_flops = 0


def strip(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def connect(pairs):
    """Map pins to nets, splitting a concatenation into bits, MSB first"""
    pins = {}
    for pin, net in pairs:
        if net.startswith("{"):
            bits = re.findall(NAME, net[1:-1])
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = strip(bit)
        else:
            pins[pin] = strip(net)
    return pins


def parse(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(strip(match.group(1)))
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                words = statement.split(None, 2)
                if words[0] in ("input", "output", "inout", "wire"):
                    continue
                if words[0] == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module.aliases[strip(left)] = strip(right)
                    continue
                if len(words) < 3:
                    continue
                cell = words[0]
                rest = statement[len(cell):].strip()
                if rest.startswith("\\"):
                    instance, pins = rest.split(None, 1)
                else:
                    instance, pins = rest.split("(", 1)
                    pins = "(" + pins
                pins = connect(CONNECTION.findall(pins))
                instance = strip(instance)
                module.instances[instance] = (cell, pins)
                if SCAN_FLOP.match(cell):
                    module.scan_flops += 1
            modules[module.name] = module
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, net in pins.items():
                if child is None and pin in OUTPUT_PINS:
                    module.drivers[net] = (instance, pin)
                elif child is not None and pin.startswith("scan_out"):
                    module.drivers[net] = (instance, pin)
    return modules


def resolve(module, net):
    seen = set()
    while net in module.aliases and net not in seen:
        seen.add(net)
        net = module.aliases[net]
    return net


def trace(modules, module, chain, memo):
    """Walk back from scan_out[chain] to scan_in[chain]; return flops, inversions, members, error"""
    key = (module.name, chain)
    if key in memo:
        return memo[key]
    net = resolve(module, f"scan_out[{chain}]")
    flops = 0
    inversions = 0
    members = []
    error = None
    while True:
        if net == f"scan_in[{chain}]":
            break
        if re.fullmatch(r"scan_in\[\d+\]", net):
            error = f"reaches {net}"
            break
        if net not in module.drivers:
            error = f"net {net} has no driver"
            break
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance]
        child = modules.get(cell)
        if child is not None:
            index = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            sub_flops, sub_inversions, _, sub_error = trace(modules, child, index, memo)
            if sub_error:
                error = f"{instance}: chain {index} {sub_error}"
                break
            flops += sub_flops
            inversions += sub_inversions
            members.append(instance + f".chain{index}")
            net = resolve(module, pins[f"scan_in[{index}]"])
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            members.append(instance)
            if flops > module.scan_flops + 1:
                error = "loops"
                break
            net = resolve(module, pins["SI"])
        elif BUFFER.match(cell):
            net = resolve(module, pins["A"])
        elif LOCKUP.match(cell) and pin == "Q":
            # A lockup latch passes the bit within the shift cycle, so it adds no stage
            net = resolve(module, pins["D"])
        elif INVERTER.match(cell):
            inversions += 1
            net = resolve(module, pins["A"])
        else:
            error = f"meets {cell} {instance} pin {pin} (net {net})"
            break
    memo[key] = (flops, inversions, members, error)
    return memo[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the netlists
    print(f"scan: reading {' '.join(args.netlists)}", flush=True)
    modules = parse(args.netlists)
    top = modules[args.top]

    # Count the scan flops below the top
    def count(module):
        total = module.scan_flops
        for cell, _ in module.instances.values():
            if cell in modules:
                total += count(modules[cell])
        return total
    total = count(top)
    print(f"scan: {total} scan flops in {args.top}", flush=True)

    # Trace every chain
    memo = {}
    failures = 0
    lengths = []
    inverts = []
    owners = {}
    for chain in range(args.chains):
        flops, inversions, members, error = trace(modules, top, chain, memo)
        if error:
            print(f"scan: FAIL chain {chain} is broken: {error} after {flops} flops from scan_out")
            failures += 1
        else:
            print(f"scan: chain {chain} traced with {flops} flops and {inversions} inversions")
        for member in members:
            owners.setdefault(member, []).append(chain)
        lengths.append(flops)
        inverts.append(inversions % 2)

    # Check that the chains hold each scan flop once and are balanced
    repeated = [name for name, chains in owners.items() if len(chains) > 1]
    for name in repeated[:10]:
        print(f"scan: FAIL {name} lies on chains {owners[name]}")
    traced = sum(lengths)
    if repeated:
        failures += 1
    if traced != total:
        print(f"scan: FAIL the chains hold {traced} of {total} scan flops")
        failures += 1
    if max(lengths) - min(lengths) > 1:
        print(f"scan: FAIL chain lengths {min(lengths)} to {max(lengths)} are not balanced")
        failures += 1

    # Hold the chains to equal bands, and let the simulation shift each through its traced length
    # The balance is judged here, so that a chain of another length still shows whether it shifts.
    expected = [(chain + 1) * total // args.chains - chain * total // args.chains for chain in range(args.chains)]
    for chain in range(args.chains):
        if lengths[chain] != expected[chain]:
            print(f"scan: FAIL chain {chain} traced {lengths[chain]} flops, expected {expected[chain]}")
            failures += 1
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")
    print(f"scan: wrote {args.header}")
    print("scan: trace " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Provisional partition abstract for floorplanning the top."""

import argparse
import re
import sys

NORTH_PREFIXES = ("rx_", "credit_")
NORTH_ORDER = ("rx_lane_west", "rx_rst_n", "rx_clk", "rx_lane_east", "credit_")
SOUTH_ORDER = ("scan_", "test_mode", "rst_n", "buf_wr_", "core_clk", "buf_rd_", "eg_", "lookup_req_",
               "lookup_rsp_", "cfg_", "stat_")
PIN_LAYER = "M5"
PIN_TRACK_PITCH = 0.048
PIN_TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.384
SUPPLY_WIDTH = 0.288
SUPPLY_PITCH = 10.8


def package_values(path):
    values = {}
    text = open(path).read()
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = evaluate(expression, values)
    return values


def evaluate(expression, values):
    expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", lambda m: str(values[m.group(1)]), expression)
    expression = re.sub(r"\b\d+'\(([^)]*)\)", r"(\1)", expression)
    return int(eval(expression, {"__builtins__": {}}))


def module_ports(path, module, values):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"module\s+%s\b.*?\((.*?)\);" % module, text, re.S)
    if not header:
        sys.exit(f"abstract: no module {module} in {path}")
    ports = []
    pattern = r"(input|output)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header.group(1)):
        width = evaluate(high, values) - evaluate(low, values) + 1 if high else 1
        ports.append((name, direction, width))
    return ports


def edge_of(name):
    return "north" if name.startswith(NORTH_PREFIXES) else "south"


def bits_of(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction, name
        else:
            for index in range(width):
                yield name, direction, f"{name}[{index}]"


def group_of(bit):
    # Lanes 0 and 1 lie west of the rx clock, lanes 2 and 3 east of it
    name, _, label = bit
    if name.startswith("rx_lane"):
        index = int(label[label.index("[") + 1:-1])
        lane = index // 64 if name == "rx_lane_data" else index
        return "rx_lane_west" if lane < 2 else "rx_lane_east"
    return name


def spread(bits, width, order):
    # Order the pins by group and spread them evenly on M5 tracks
    rank = lambda bit: next(i for i, prefix in enumerate(order) if group_of(bit).startswith(prefix))
    ordered = sorted(bits, key=rank)
    step = width / (len(ordered) + 1)
    placed = []
    for index, bit in enumerate(ordered):
        x = step * (index + 1)
        track = round((x - PIN_TRACK_OFFSET) / PIN_TRACK_PITCH)
        placed.append((bit, PIN_TRACK_OFFSET + track * PIN_TRACK_PITCH))
    return placed


def write_lef(path, ports, width, height):
    north = [b for b in bits_of(ports) if edge_of(b[0]) == "north"]
    south = [b for b in bits_of(ports) if edge_of(b[0]) == "south"]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "MACRO ingress_port", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN ingress_port 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]

    # Signal pins on the north and south edges
    for edge, bits in (("north", north), ("south", south)):
        order = NORTH_ORDER if edge == "north" else SOUTH_ORDER
        for (name, direction, bit), x in spread(bits, width, order):
            y0, y1 = (height - PIN_DEPTH, height) if edge == "north" else (0.0, PIN_DEPTH)
            use = "CLOCK" if name in ("core_clk", "rx_clk") else "SIGNAL"
            lines += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;",
                      "    PORT", f"      LAYER {PIN_LAYER} ;",
                      f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
                      "    END", f"  END {bit}"]

    # Supply straps on M6 across the whole width
    for net, offset in (("VDD", 2.7), ("VSS", 8.1)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + SUPPLY_WIDTH < height:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + SUPPLY_WIDTH:.3f} ;")
            y += SUPPLY_PITCH
        lines += ["    END", f"  END {net}"]

    # Block M1 to M6, leaving the pin strips of M5 open
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {PIN_DEPTH + 0.2:.3f} {width:.3f} {height - PIN_DEPTH - 0.2:.3f} ;"]
    lines += ["    LAYER M6 ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END ingress_port", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


def write_lib(path, ports, output_delay, input_setup, input_hold):
    lines = ["library (ingress_port) {", "  delay_model : table_lookup ;", '  time_unit : "1ns" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1uA" ;', '  leakage_power_unit : "1uW" ;',
             "  capacitive_load_unit (1, pf) ;", '  pulling_resistance_unit : "1kohm" ;',
             "  nom_process : 1 ;", "  nom_temperature : 100 ;", "  nom_voltage : 0.63 ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  default_max_transition : 0.320 ;"]
    for name, direction, width in ports:
        if width > 1:
            lines += [f"  type (bus_{name}) {{", "    base_type : array ;", "    data_type : bit ;",
                      f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                      "    downto : true ;", "  }"]
    lines += ["  cell (ingress_port) {", "    area : 0 ;", "    is_macro_cell : true ;", "    dont_touch : true ;",
              "    dont_use : true ;"]
    for name, direction, width in ports:
        clock = "rx_clk" if name.startswith("rx_lane") else "core_clk"
        body = [f"      direction : {direction} ;"]
        if name in ("core_clk", "rx_clk"):
            body += ["      clock : true ;", "      capacitance : 0.004 ;"]
        elif direction == "input":
            body += ["      capacitance : 0.001 ;"]
            if name not in ("rx_rst_n", "scan_en", "test_mode"):
                body += timing_check(clock, "setup_rising", input_setup)
                body += timing_check(clock, "hold_rising", input_hold)
        else:
            body += ["      timing () {", f"        related_pin : \"{clock}\" ;",
                     "        timing_type : rising_edge ;",
                     f"        cell_rise (scalar) {{ values (\"{output_delay}\") ; }}",
                     f"        cell_fall (scalar) {{ values (\"{output_delay}\") ; }}",
                     "        rise_transition (scalar) { values (\"0.030\") ; }",
                     "        fall_transition (scalar) { values (\"0.030\") ; }", "      }"]
        if width > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{name} ;"] + body + ["    }"]
        else:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
    lines += ["  }", "}", ""]
    open(path, "w").write("\n".join(lines))


def timing_check(clock, kind, value):
    return ["      timing () {", f"        related_pin : \"{clock}\" ;", f"        timing_type : {kind} ;",
            f"        rise_constraint (scalar) {{ values (\"{value}\") ; }}",
            f"        fall_constraint (scalar) {{ values (\"{value}\") ; }}", "      }"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="SystemVerilog file that declares ingress_port")
    parser.add_argument("--package", required=True)
    parser.add_argument("--width", type=float, default=91.8)
    parser.add_argument("--height", type=float, default=147.42)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--output-delay", default="0.080", help="clock to output at the pins, ns")
    parser.add_argument("--input-setup", default="0.040", help="setup at the pins, ns")
    parser.add_argument("--input-hold", default="0.010", help="hold at the pins, ns")
    args = parser.parse_args()

    # Read the port list
    values = package_values(args.package)
    ports = module_ports(args.ports, "ingress_port", values)
    bits = sum(width for _, _, width in ports)
    print(f"abstract: {len(ports)} ports, {bits} pins, outline {args.width} x {args.height} um")

    # Write both views
    write_lef(args.lef, ports, args.width, args.height)
    write_lib(args.lib, ports, args.output_delay, args.input_setup, args.input_hold)
    print(f"abstract: wrote {args.lef} and {args.lib}")


if __name__ == "__main__":
    main()

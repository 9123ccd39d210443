"""Netlist without some ports"""

import re
import sys

# Read the netlist and the ports to drop
source, target, *ports = sys.argv[1:]
with open(source) as file:
    text = file.read()

# Take the ports out of the first module's header
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {source} has no port {' '.join(missing)}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# Declare them as wires, so that their drivers stay
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port} in {source}")

with open(target, "w") as file:
    file.write(text)
print(f"drop_ports: {target} written without {' '.join(ports)}")

import re
import sys

# arguments: netlist in, netlist out, then the output ports that become internal wires of the top module
source, target = sys.argv[1:3]
ports = set(sys.argv[3:])
with open(source) as handle:
    text = handle.read()

header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"drop_ports: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"drop_ports: {source} has no port {' '.join(sorted(missing))}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port} in {source}")

with open(target, "w") as handle:
    handle.write(text)

# ------------------------------------------------------------------------------
# equiv_netlist.py    Netlist copy without the given output ports
# ------------------------------------------------------------------------------
# python3 tools/equiv_netlist.py NETLIST COPY PORT..

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    name = re.escape(port)
    header = re.compile(r"(module\s+rbe\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv_netlist: no module rbe in {source}")
    names = [item.strip() for item in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"equiv_netlist: rbe has no port {port}")
    kept = ",\n    ".join(item for item in names if item != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: no output declaration of {port}")

open(target, "w").write(text)

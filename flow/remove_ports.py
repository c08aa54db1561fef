#!/usr/bin/env python3
# =============================================================================
# remove_ports.py
# Netlist copy without the named output ports
# =============================================================================
"""Copy a flat Verilog netlist with the named output ports taken off the port
list, their declarations turned into wires, so that the nets that drove them
stay as they were.

usage: remove_ports.py IN.v OUT.v PORT...
"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target, ports = argv[1], argv[2], set(argv[3:])
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("remove_ports: no module header in " + source)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("remove_ports: not in the port list: " + " ".join(sorted(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit("remove_ports: no output declaration of " + port)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)

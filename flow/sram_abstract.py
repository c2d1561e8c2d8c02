#!/usr/bin/env python3
"""Run-time copy of an SRAM abstract for the router (written into the build folder)."""

import re
import sys

# The kit's LEFs give no antenna values, so the router would count nets into the macros as
# safe. Every input gets 0.06 um2 of gate.
GATE_AREA = 0.06

# The kit obstructs met3 over the macro only in part, and the router ran wires through the
# slots, where they touch the macro's own met3 (review row L6). One rectangle closes met3 over
# the whole macro but the side rims that hold the met3 pins. It reaches the top and bottom
# edges, since sign-off counted router wires in the 0.62 um rim there as too close to the
# obstruction.
SIDE_RIM = 1.66
EDGE_RIM = 0.0


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("%s: no SIZE" % source)
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^(\s*)OBS\s*$", text, re.M)
    if not obstruction:
        sys.exit("%s: no OBS" % source)

    indent = obstruction.group(1)
    cover = "%s   LAYER met3 ;\n%s      RECT %.2f %.2f %.2f %.2f ;\n" % (
        indent, indent, SIDE_RIM, EDGE_RIM, width - SIDE_RIM, height - EDGE_RIM)
    text = text[:obstruction.end() + 1] + cover + text[obstruction.end() + 1:]

    inputs = len(re.findall(r"DIRECTION INPUT ;", text))
    if not inputs:
        sys.exit("%s: no inputs" % source)
    text = re.sub(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA %.2f ;" % GATE_AREA, text)

    with open(target, "w") as handle:
        handle.write(text)
    print("%s: met3 closed over %.2f x %.2f um, %d inputs with gate area" % (target, width, height, inputs))


if __name__ == "__main__":
    main()

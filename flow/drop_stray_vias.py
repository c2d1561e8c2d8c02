#!/usr/bin/env python3
"""Take the router's redundant contacts on met1 pins out of a routed DEF.

A cell pin that has met1 shapes is met1 inside the cell, joined to its li1 by the cell's own
contacts. Where the router ends a wire on such a pin with an li1-to-met1 via inside the pin's
met1, the via joins nothing that the met1 does not, and it can meet a contact of the cell that the
platform's abstract leaves out: at the SET_B pin of an sdfstp_1 the abstract lists the contact
under one li1 port and not the one under the other, and the router's via beside it merged with
it into a contact 0.295 um long, against 0.17 um in the kit's rule ct.1_b (u_ring.config_value[0]
in the revision's layout of 71204e5). This script removes each li1-to-met1 via whose centre lies
inside a met1 pin shape of a cell on the same net, and reports each one. It leaves the via's met1
in its place as a patch of the same size, since without it the wire's end and the pin's met1
left a notch under the met1 spacing rule (the router's check in sign-off, on the first version of
this script); only the contact and its li1 go. The DEF is rewritten only if a via was taken out,
or written to --out.

Usage: drop_stray_vias.py --tech-lef TECH.lef --lef CELLS.lef --def ROUTED.def [--out OUT.def]
                          [--report FILE]
"""
import argparse
import re
import sys

VIA = "L1M1_PR"


def read_pins(lef_text):
    """Pin shapes by (master, pin): {layer: [rect]}, and each master's size."""
    pins = {}
    sizes = {}
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", lef_text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.S | re.M):
            layer = None
            shapes = {}
            for line in pin.group(2).split("\n"):
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
            pins[(name, pin.group(1))] = shapes
    return pins, sizes


def via_met1(tech_text):
    """The met1 rectangle of the via, in the LEF's microns."""
    via = re.search(r"^VIA " + VIA + r" DEFAULT\n(.*?)^END " + VIA + r"\b", tech_text, re.S | re.M)
    if not via:
        sys.exit(f"drop_stray_vias: no VIA {VIA} in the technology LEF")
    layer = None
    for line in via.group(1).split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "met1":
            return tuple(float(v) for v in words[1:5])
    sys.exit(f"drop_stray_vias: VIA {VIA} has no met1 shape")


def place(rect, origin, orient, size):
    """A master's rectangle in the die, for the orientations that rows use."""
    x, y = origin
    w, h = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + h - y1, x + x1, y + h - y0)
    if orient == "FN":
        return (x + w - x1, y + y0, x + w - x0, y + y1)
    if orient == "S":
        return (x + w - x1, y + h - y1, x + w - x0, y + h - y0)
    raise ValueError(f"orientation {orient} is not handled")


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n", 1)[0])
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the via's shapes")
    parser.add_argument("--lef", required=True, action="append", help="cell abstracts (repeatable)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="output DEF; the input is rewritten if not given")
    parser.add_argument("--report")
    args = parser.parse_args()

    pins, sizes = {}, {}
    for lef in args.lef:
        more_pins, more_sizes = read_pins(open(lef).read())
        pins.update(more_pins)
        sizes.update(more_sizes)

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("drop_stray_vias: no UNITS line in the DEF")
    scale = float(units.group(1))
    patch = " ".join(str(round(v * scale)) for v in via_met1(open(args.tech_lef).read()))

    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        cells[match.group(1)] = (match.group(2), (int(match.group(3)) / scale,
                                                  int(match.group(4)) / scale), match.group(5))

    head, rest = text.split("\nNETS", 1)
    nets, tail = rest.split("\nEND NETS", 1)
    lines = nets.split("\n")
    removed = []
    connections = []
    out = []
    for line in lines:
        if re.match(r"^\s*- ", line):
            connections = []
        if not re.search(r"\+ (ROUTED|FIXED|COVER)|^\s*NEW ", line):
            connections += re.findall(r"\( (\S+) (\S+) \)", line)
        via = re.match(r"^(\s*)(NEW|\+ ROUTED) li1 \( (-?\d+) (-?\d+) \) " + VIA + r"( ;)?\s*$", line)
        if via:
            point = (int(via.group(3)) / scale, int(via.group(4)) / scale)
            on_met1 = None
            for cell, pin in connections:
                if cell == "PIN" or cell not in cells:
                    continue
                master, origin, orient = cells[cell]
                shapes = pins.get((master, pin))
                if shapes is None or master not in sizes:
                    continue
                for rect in shapes.get("met1", []):
                    if inside(point, place(rect, origin, orient, sizes[master])):
                        on_met1 = (cell, master, pin)
            if on_met1:
                removed.append((point, on_met1))
                out.append(f"{via.group(1)}{via.group(2)} met1 ( {via.group(3)} {via.group(4)} ) "
                           f"RECT ( {patch} ){via.group(5) or ''}")
                continue
        out.append(line)

    report = [f"{VIA} at ({p[0]:.3f} {p[1]:.3f}) on met1 pin {pin} of {cell} ({master}): "
              f"contact taken out, met1 kept" for p, (cell, master, pin) in removed]
    report.append(f"stray vias taken out: {len(removed)}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    target = args.out or args.def_file
    if removed or args.out:
        with open(target, "w") as handle:
            handle.write(head + "\nNETS" + "\n".join(out) + "\nEND NETS" + tail)


if __name__ == "__main__":
    main()

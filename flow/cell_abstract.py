#!/usr/bin/env python3
"""Run-time copy of the standard cells' abstract with the contacts that it leaves out."""

import argparse
import re
import sys

import klayout.db as kdb

# Drawing layers of the kit's cell layouts
GDS_LAYERS = {"li1": (67, 20), "mcon": (67, 44), "met1": (68, 20)}

# Spacing of two contacts (mcon.2), in nm
CONTACT_SPACING = 190

# Square of the search grid for routed contacts, in nm
GRID = 2000


def nm(value):
    return round(float(value) * 1000)


def microns(value):
    return "%.3f" % (value / 1000.0)


def read_macros(path):
    """Shapes of each macro of a LEF by layer, as regions in nm, and its size."""
    text = open(path).read()
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise SystemExit("%s: macro %s has no SIZE" % (path, name))
        pins = {}
        shapes = {}
        owner = None
        layer = None
        for line in body.split("\n"):
            words = line.split()
            if words[:1] == ["PIN"]:
                owner = words[1]
            elif words[:1] == ["OBS"]:
                owner = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) < 6 or layer is None:
                    raise SystemExit("%s: macro %s: cannot read '%s'" % (path, name, line.strip()))
                box = kdb.Box(*(nm(value) for value in words[1:5]))
                shapes.setdefault(layer, kdb.Region()).insert(box)
                if owner is not None:
                    pins.setdefault(owner, {}).setdefault(layer, kdb.Region()).insert(box)
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise SystemExit("%s: macro %s: %s is not handled" % (path, name, words[0]))
        macros[name] = {"size": (nm(size.group(1)), nm(size.group(2))), "shapes": shapes, "pins": pins}
    if not macros:
        raise SystemExit("%s: no MACRO" % path)
    return text, macros


def read_layouts(path):
    layout = kdb.Layout()
    layout.read(path)
    indexes = {}
    for name, (number, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            raise SystemExit("%s: no layer %d/%d (%s)" % (path, number, datatype, name))
        indexes[name] = index
    if abs(layout.dbu - 0.001) > 1e-9:
        raise SystemExit("%s: database unit %g, not 1 nm" % (path, layout.dbu))
    return layout, indexes


def hidden_shapes(layout, indexes, macro, name):
    """Shapes of a cell's layout that its abstract leaves out, by layer."""
    cell = layout.cell(name)
    if cell is None:
        return None
    found = {}
    for layer, index in indexes.items():
        drawn = kdb.Region(cell.begin_shapes_rec(index)).merged()
        listed = macro["shapes"].get(layer, kdb.Region())
        if layer == "mcon":
            # Contacts count whole: one that the abstract covers only in part is still missing.
            missing = [polygon.bbox() for polygon in drawn.each() if not (kdb.Region(polygon) - listed).is_empty()]
        else:
            missing = [polygon.bbox() for polygon in (drawn - listed).each()]
        if missing:
            found[layer] = sorted(missing, key=lambda box: (box.bottom, box.left))
    return found


def nearest_pin(macro, box):
    """Signal pin nearest to a shape, on li1 or met1, and the distance in nm."""
    best = None
    for pin, layers in macro["pins"].items():
        if pin in ("VPWR", "VGND", "VPB", "VNB"):
            continue
        for layer in ("li1", "met1"):
            for shape in layers.get(layer, kdb.Region()).each():
                distance = box_distance(box, shape.bbox())
                if best is None or distance < best[1]:
                    best = (pin, distance)
    return best


def box_distance(first, second):
    dx = max(first.left - second.right, second.left - first.right, 0)
    dy = max(first.bottom - second.top, second.bottom - first.top, 0)
    return round((dx * dx + dy * dy) ** 0.5)


def find_hidden(lef, gds, cells=None):
    text, macros = read_macros(lef)
    layout, indexes = read_layouts(gds)
    hidden = {}
    for name, macro in macros.items():
        if cells is not None and name not in cells:
            continue
        found = hidden_shapes(layout, indexes, macro, name)
        if found:
            hidden[name] = found
    return text, macros, hidden


def copy(args):
    cells = None
    if args.cells:
        cells = set(open(args.cells).read().split())
        if not cells:
            raise SystemExit("%s: no cells" % args.cells)
    text, macros, hidden = find_hidden(args.lef, args.gds, cells)

    report = []
    for name in sorted(hidden):
        blocks = []
        for layer in ("li1", "mcon", "met1"):
            boxes = hidden[name].get(layer, [])
            if not boxes:
                continue
            blocks.append("    LAYER %s ;\n" % layer)
            for box in boxes:
                blocks.append("      RECT %s %s %s %s ;\n" % tuple(microns(v) for v in (box.left, box.bottom, box.right, box.top)))
                pin = nearest_pin(macros[name], box)
                report.append("%s %s %s %s %s %s nearest pin %s at %s um" % (
                    name, layer, *(microns(v) for v in (box.left, box.bottom, box.right, box.top)),
                    pin[0] if pin else "-", microns(pin[1]) if pin else "-"))
        macro = re.search(r"^MACRO %s\n.*?^END %s\b" % (re.escape(name), re.escape(name)), text, re.S | re.M)
        body = macro.group(0)
        if re.search(r"^  OBS\s*$", body, re.M):
            body = re.sub(r"^  OBS\s*\n", lambda match: match.group(0) + "".join(blocks), body, count=1, flags=re.M)
        else:
            body = re.sub(r"^END %s\b" % re.escape(name), lambda match: "  OBS\n" + "".join(blocks) + "  END\n" + match.group(0), body, flags=re.M)
        text = text[:macro.start()] + body + text[macro.end():]

    with open(args.out, "w") as handle:
        handle.write(text)
    report.append("%d cells with shapes that the abstract leaves out, %d shapes, %d cells read" % (
        len(hidden), sum(len(boxes) for found in hidden.values() for boxes in found.values()),
        len(cells) if cells is not None else len(macros)))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print(report[-1])


def read_contact_vias(tech_lef, def_text):
    """Contact cuts of each via that has them, relative to its origin, in nm."""
    vias = {}
    for match in re.finditer(r"^VIA (\S+)( DEFAULT)?\s*\n(.*?)^END \1\b", open(tech_lef).read(), re.S | re.M):
        layer = None
        cuts = []
        for line in match.group(3).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "mcon":
                cuts.append(kdb.Box(*(nm(value) for value in words[1:5])))
        vias[match.group(1)] = cuts
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit("DEF VIAS: cannot read '%s'" % entry.strip())
        if "mcon" not in words:
            vias[words[1]] = []
            continue
        # Generated contact arrays are not expected on this layer and are not handled.
        raise SystemExit("DEF VIAS: via %s has contacts, which the check does not handle" % words[1])
    return vias


def routed_contacts(def_text, vias):
    """Cuts of the contacts of every routed via, in the die's nm."""
    contacts = []
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (section, section), def_text, re.S | re.M)
        if not match:
            if section == "NETS":
                raise SystemExit("DEF: no NETS section")
            continue
        tokens = match.group(1).replace("(", " ( ").replace(")", " ) ").split()
        routing = False
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == ";":
                routing = False
            elif token == "+":
                keyword = tokens[index]
                index += 1
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    index += 2 if keyword == "SHIELD" else 1
                    routing = True
                    point = None
                elif keyword in ("SHAPE", "STYLE", "MASK") and routing:
                    index += 1
                else:
                    routing = False
            elif not routing:
                continue
            elif token == "NEW":
                index += 1
                point = None
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index:close]
                index = close + 1
                if len(values) < 2:
                    raise SystemExit("DEF %s: cannot read a point near %s" % (section, " ".join(tokens[index - 8:index])))
                if "*" in values[:2] and point is None:
                    raise SystemExit("DEF %s: '*' without a point before it" % section)
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
            elif token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "TAPERRULE"):
                index += 1
            elif token == "TAPER" or re.match(r"^-?\d+$", token):
                continue
            elif token in vias:
                if point is None:
                    raise SystemExit("DEF %s: via %s without a point" % (section, token))
                contacts += [cut.moved(point[0], point[1]) for cut in vias[token]]
            else:
                raise SystemExit("DEF %s: unknown via or keyword %s" % (section, token))
    return contacts


def place(box, origin, orient, size):
    x, y = origin
    width, height = size
    if orient == "N":
        return kdb.Box(x + box.left, y + box.bottom, x + box.right, y + box.top)
    if orient == "FS":
        return kdb.Box(x + box.left, y + height - box.top, x + box.right, y + height - box.bottom)
    if orient == "FN":
        return kdb.Box(x + width - box.right, y + box.bottom, x + width - box.left, y + box.top)
    if orient == "S":
        return kdb.Box(x + width - box.right, y + height - box.top, x + width - box.left, y + height - box.bottom)
    raise SystemExit("orientation %s is not handled" % orient)


def check(args):
    def_text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", def_text, re.M)
    if not units or units.group(1) != "1000":
        raise SystemExit("%s: DEF units must be 1000 per micron" % args.def_file)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", def_text, re.S | re.M)
    if not components:
        raise SystemExit("%s: no COMPONENTS" % args.def_file)
    instances = []
    for entry in components.group(1).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            if "+ UNPLACED" in entry or "+ COVER" in entry:
                continue
            raise SystemExit("%s: cannot read component '%s'" % (args.def_file, entry.strip()[:120]))
        instances.append((match.group(1), match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5)))
    used = {master for _, master, _, _ in instances}

    _, _, hidden = find_hidden(args.lef, args.gds, used)
    _, copied = read_macros(args.copy)
    faults = []
    lines = []

    # Contacts left out of the copy
    for name in sorted(hidden):
        for layer, boxes in sorted(hidden[name].items()):
            listed = copied.get(name, {}).get("shapes", {}).get(layer, kdb.Region())
            for box in boxes:
                if not (kdb.Region(box) - listed).is_empty():
                    faults.append("%s %s %s %s %s %s not obstructed in the copy" % (
                        name, layer, *(microns(v) for v in (box.left, box.bottom, box.right, box.top))))

    # Routed contacts beside hidden ones
    contacts = routed_contacts(def_text, read_contact_vias(args.tech_lef, def_text))
    grid = {}
    for cut in contacts:
        for gx in range((cut.left - CONTACT_SPACING) // GRID, (cut.right + CONTACT_SPACING) // GRID + 1):
            for gy in range((cut.bottom - CONTACT_SPACING) // GRID, (cut.top + CONTACT_SPACING) // GRID + 1):
                grid.setdefault((gx, gy), []).append(cut)
    nearest = {}
    counts = {}
    for instance, master, origin, orient in instances:
        boxes = hidden.get(master, {}).get("mcon", [])
        if not boxes:
            continue
        counts[master] = counts.get(master, 0) + 1
        size = copied[master]["size"]
        for box in boxes:
            placed = place(box, origin, orient, size)
            cell = (placed.left // GRID, placed.bottom // GRID)
            seen = set()
            for gx in (cell[0] - 1, cell[0], cell[0] + 1):
                for gy in (cell[1] - 1, cell[1], cell[1] + 1):
                    for cut in grid.get((gx, gy), []):
                        key = (cut.left, cut.bottom)
                        if key in seen:
                            continue
                        seen.add(key)
                        distance = box_distance(placed, cut)
                        if master not in nearest or distance < nearest[master][0]:
                            nearest[master] = (distance, instance)
                        if distance < CONTACT_SPACING:
                            faults.append("%s (%s) contact at %s %s: routed contact at %s %s, %s um apart" % (
                                instance, master, microns(placed.left), microns(placed.bottom),
                                microns(cut.left), microns(cut.bottom), microns(distance)))

    for master in sorted(counts):
        if master in nearest:
            lines.append("%s: %d instances, nearest routed contact %s um (%s)" % (
                master, counts[master], microns(nearest[master][0]), nearest[master][1]))
        else:
            lines.append("%s: %d instances, no routed contact within %s um" % (
                master, counts[master], microns(GRID)))
    lines += faults
    lines.append("%d routed contacts, %d cells with hidden contacts placed, %d faults" % (
        len(contacts), sum(counts.values()), len(faults)))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("copy", help="write the copy of the abstract")
    making.add_argument("--gds", required=True)
    making.add_argument("--lef", required=True)
    making.add_argument("--out", required=True)
    making.add_argument("--cells", help="file of the cells to treat; every cell if not given")
    making.add_argument("--report")
    checking = commands.add_parser("check", help="check a copy and a routed DEF")
    checking.add_argument("--gds", required=True)
    checking.add_argument("--lef", required=True, help="the platform's abstract")
    checking.add_argument("--copy", required=True, help="the run-time copy")
    checking.add_argument("--tech-lef", required=True)
    checking.add_argument("--def", dest="def_file", required=True)
    checking.add_argument("--report")
    checking.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()

    if args.command == "copy":
        copy(args)
        return
    faults = check(args)
    if args.expect_failure:
        if not faults:
            sys.exit("expected a fault, found none")
        print("fault found, as expected")
        return
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()

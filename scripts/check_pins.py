#!/usr/bin/env python3
"""Holds the pins of the south-edge revision, signal and supply, to the base's."""

import argparse
import re
import sys

TRACK_PITCH = {"met2": 0.46, "met3": 0.68, "met5": 3.4}


class Unreadable(Exception):
    pass


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable("%s has no units, die area or pins" % path)
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    pins = {}
    supplies = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
            net = words[words.index("NET") + 1] if "NET" in words else words[1]
            supplies.setdefault(net, []).extend(supply_shapes(path, words, scale))
            continue
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        placed = [index for index, word in enumerate(words) if word in ("FIXED", "PLACED")]
        if len(layers) != 1 or len(placed) != 1:
            raise Unreadable("%s: pin %s has %d shapes and %d placements" % (path, words[1], len(layers), len(placed)))
        at = layers[0]
        x0, y0, x1, y1 = (int(words[at + i]) for i in (3, 4, 7, 8))
        at = placed[0]
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        if orient != "N":
            raise Unreadable("%s: pin %s has orientation %s" % (path, words[1], orient))
        box = tuple(value / scale for value in (x + x0, y + y0, x + x1, y + y1))
        pins[words[1]] = {"layer": words[layers[0] + 1], "box": box}
    if not pins:
        raise Unreadable("%s has no signal pins" % path)
    if not supplies:
        raise Unreadable("%s has no supply pins" % path)
    return {"south": min(y for x, y in outline), "outline": outline, "pins": pins, "supplies": supplies}


def supply_shapes(path, words, scale):
    """Shapes of a supply pin statement, each (layer, box) in um; every PORT has its placement."""
    ports = []
    for at, word in enumerate(words):
        if word == "PORT" or (word == "LAYER" and not ports):
            ports.append({"shapes": [], "place": None})
        if word == "LAYER":
            ports[-1]["shapes"].append((words[at + 1], tuple(int(words[at + i]) for i in (3, 4, 7, 8))))
        elif word in ("FIXED", "PLACED", "COVER") and words[at + 1] == "(":
            if not ports or words[at + 5] != "N":
                raise Unreadable("%s: supply pin %s is not placed as N" % (path, words[1]))
            ports[-1]["place"] = (int(words[at + 2]), int(words[at + 3]))
    shapes = []
    for port in ports:
        if port["place"] is None or not port["shapes"]:
            raise Unreadable("%s: supply pin %s has a port without shapes or placement" % (path, words[1]))
        x, y = port["place"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            shapes.append((layer, tuple(round(value / scale, 3) for value in (x + x0, y + y0, x + x1, y + y1))))
    return shapes


def on_outline(box, outline):
    """Whether a side of the box lies along an edge of the die's outline."""
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and ax in (x0, x1) and min(ay, by) < y1 and y0 < max(ay, by):
            return True
        if ay == by and ay in (y0, y1) and min(ax, bx) < x1 and x0 < max(ax, bx):
            return True
    return False


def edge_shapes(design, net):
    return {shape for shape in design["supplies"].get(net, []) if on_outline(shape[1], design["outline"])}


def side_of(box, outline):
    """west or east where the box touches the outline's leftmost or rightmost edge"""
    xs = [x for x, y in outline]
    if abs(box[0] - min(xs)) < 1e-6:
        return "west"
    if abs(box[2] - max(xs)) < 1e-6:
        return "east"
    return None


def read_keepout(path):
    with open(path) as handle:
        found = re.search(r"^set pin_edge_keepout\s+([0-9.]+)\s*$", handle.read(), re.M)
    if not found:
        raise Unreadable("%s sets no pin_edge_keepout" % path)
    return float(found.group(1))


def box_size(box):
    return (box[2] - box[0], box[3] - box[1])


def south_order(design):
    edge = design["south"]
    names = [name for name, pin in design["pins"].items() if abs(pin["box"][1] - edge) < 1e-6]
    return sorted(names, key=lambda name: design["pins"][name]["box"][0])


def move_pin(design, name):
    if name in design["supplies"]:
        shapes = design["supplies"][name]
        edges = [index for index, shape in enumerate(shapes) if on_outline(shape[1], design["outline"])]
        if not edges:
            raise Unreadable("supply pin %s has no shape at the edges to move" % name)
        at = min(edges, key=lambda index: (shapes[index][1][1], shapes[index][1][0]))
        layer, (x0, y0, x1, y1) = shapes[at]
        step = TRACK_PITCH.get(layer, 1.0)
        shapes[at] = (layer, (x0, y0 + step, x1, y1 + step))
        return
    pin = design["pins"].get(name)
    if pin is None:
        raise Unreadable("no pin %s to move" % name)
    step = TRACK_PITCH.get(pin["layer"], 1.0)
    x0, y0, x1, y1 = pin["box"]
    if pin["layer"] == "met3":
        pin["box"] = (x0, y0 + step, x1, y1 + step)
    else:
        pin["box"] = (x0 + step, y0, x1 + step, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's placed DEF")
    parser.add_argument("--revision", required=True, help="the revision's placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for pin_edge_keepout")
    parser.add_argument("--move-pin", help="test mode: move this pin of the revision by one track first "
                        "(of a supply net, its lowest shape at the edges)")
    parser.add_argument("--expect-failure", action="store_true", help="test mode: pass only if the check fails")
    args = parser.parse_args()

    try:
        clearance = read_keepout(args.settings)
        base = read_pins(args.base)
        revision = read_pins(args.revision)
        if args.move_pin:
            move_pin(revision, args.move_pin)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print("check_pins: cannot read input: %s" % error)
        return 2

    failures = []
    base_south = south_order(base)
    revision_south = south_order(revision)

    # Pin sets
    for name in sorted(set(base["pins"]) - set(revision["pins"])):
        failures.append("pin %s is missing from the revision" % name)
    for name in sorted(set(revision["pins"]) - set(base["pins"])):
        failures.append("pin %s is not in the base" % name)

    # Pins off the south edge
    kept = 0
    for name, pin in sorted(base["pins"].items()):
        if name in base_south or name not in revision["pins"]:
            continue
        other = revision["pins"][name]
        size, other_size = box_size(pin["box"]), box_size(other["box"])
        if other["layer"] != pin["layer"]:
            failures.append("pin %s moved from %s to %s" % (name, pin["layer"], other["layer"]))
        elif any(abs(a - b) > 1e-6 for a, b in zip(size, other_size)):
            failures.append("pin %s changed shape from %.3f x %.3f to %.3f x %.3f" % ((name,) + size + other_size))
        elif any(abs(a - b) > 1e-6 for a, b in zip(pin["box"], other["box"])):
            failures.append("pin %s moved from (%.3f %.3f) to (%.3f %.3f)" % ((name,) + pin["box"][:2] + other["box"][:2]))
        else:
            kept += 1

    # South pins
    if revision_south != base_south:
        moved = [name for name, other in zip(base_south, revision_south) if name != other]
        moved += sorted(set(base_south) ^ set(revision_south))
        failures.append("south pins differ in order or membership, first at %s" % (moved[0] if moved else "the end"))
    for name in revision_south:
        if name in base["pins"] and revision["pins"][name]["layer"] != base["pins"][name]["layer"]:
            failures.append("south pin %s moved to %s" % (name, revision["pins"][name]["layer"]))

    # Supply pins where the top joins them
    kept_supplies = 0
    for net in sorted(set(base["supplies"]) | set(revision["supplies"])):
        ours, theirs = edge_shapes(base, net), edge_shapes(revision, net)
        for layer, box in sorted(ours - theirs)[:5]:
            failures.append("supply pin %s on %s at (%.3f %.3f %.3f %.3f) is missing from the revision" % ((net, layer) + box))
        for layer, box in sorted(theirs - ours)[:5]:
            failures.append("supply pin %s on %s at (%.3f %.3f %.3f %.3f) is not in the base" % ((net, layer) + box))
        kept_supplies += len(ours & theirs)
    base_edge_shapes = sum(len(edge_shapes(base, net)) for net in base["supplies"])

    # Nothing on the base's west and east edges near its south edge
    for name, pin in sorted(base["pins"].items()):
        if side_of(pin["box"], base["outline"]) and pin["box"][1] < base["south"] + clearance:
            failures.append("pin %s of the base is within %g um of the south edge" % (name, clearance))
    for net, shapes in sorted(base["supplies"].items()):
        for layer, box in shapes:
            if side_of(box, base["outline"]) and box[1] < base["south"] + clearance:
                failures.append("supply pin %s of the base at y = %.3f is within %g um of the south edge" % (net, box[1], clearance))

    print("%-40s %.2f" % ("south die edge, base (um)", base["south"]))
    print("%-40s %.2f" % ("south die edge, revision (um)", revision["south"]))
    print("%-40s %d of %d" % ("pins off the south edge kept", kept, len(base["pins"]) - len(base_south)))
    print("%-40s %d" % ("south pins, base", len(base_south)))
    print("%-40s %d" % ("south pins, revision", len(revision_south)))
    print("%-40s %d of %d" % ("supply pin shapes at the edges kept", kept_supplies, base_edge_shapes))
    print("%-40s %d" % ("supply pin shapes inside, not compared",
                           sum(len(shapes) for shapes in revision["supplies"].values()) - sum(len(edge_shapes(revision, net)) for net in revision["supplies"])))
    for failure in failures[:50]:
        print("FAIL %s" % failure)
    if len(failures) > 50:
        print("FAIL and %d more" % (len(failures) - 50))

    failed = bool(failures)
    if args.move_pin:
        failed = any(args.move_pin in failure for failure in failures)
    if args.expect_failure:
        print("check_pins: %s, as the test expects" % ("failed" if failed else "PASSED, which the test does not expect"))
        return 0 if failed else 1
    print("check_pins: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

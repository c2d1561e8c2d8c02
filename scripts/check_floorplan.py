#!/usr/bin/env python3
"""Holds a placed linosa_mee DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

import numpy as np

PIN_SIDES = [
    ("ahb_ram_*", "west"),
    ("ahb_nvm_*", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("nvm_*", "east"),
    ("ent_*", "notch_south"),
    ("alarm_*", "notch_west"),
    ("key_*", "south"),
    ("ring_*", "south"),
    ("scan_*", "south"),
    ("clk_ring", "south"),
    ("rst_ring_n", "south"),
]
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
PIN_LAYERS = {"met2", "met3"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
EXCLUDED_MASTERS = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_ef_sc_hd__decap")
BELOW_ROW_MASTERS = tuple("sky130_fd_sc_hd__" + kind for kind in (
    "buf", "clkbuf", "inv", "clkinv", "dlygate", "clkdlybuf", "tapvpwrvgnd", "diode", "conb"))
CELL_LEF = "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM_LEF = "sky130A/libs.ref/sky130_sram_macros/lef"


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
                continue
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r"(?:^|\s);", match.group(1)) if part.strip().startswith("-")]


def points(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            found.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    if not units or not die:
        raise Unreadable("%s has no units or die area" % path)
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in points(die.group(1).split())]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        components[name] = {"master": master, "place": place}

    pins = {}
    for words in statements(text, "PINS"):
        pin = {"net": None, "layer": None, "place": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("FIXED", "PLACED"):
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[1]] = pin

    nets = {}
    for words in statements(text, "NETS"):
        terminals = []
        layers = set()
        index = 2
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                terminals.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        nets[words[1]] = {"terminals": terminals, "layers": layers}

    blockages = []
    for words in statements(text, "BLOCKAGES"):
        if words[1] == "PLACEMENT":
            corners = points(words)
            if len(corners) == 2:
                (x0, y0), (x1, y1) = [(int(x) / scale, int(y) / scale) for x, y in corners]
                blockages.append((x0, y0, x1, y1))
    return {"outline": outline, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def bbox(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def polygon_area(outline):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def find_macro(components, parent, name):
    pattern = re.compile(r"^%s[./]%s[./]u_macro$" % (re.escape(parent), re.escape(name)))
    found = [key for key in components if pattern.match(key.replace("\\", ""))]
    if len(found) != 1:
        raise Unreadable("macro %s: %d components match" % (name, len(found)))
    return found[0]


def fnmatch_name(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) is not None


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def figure(self, label, value):
        self.lines.append("%-40s %s" % (label, value))

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)


def clock_of(name, design, pin_net):
    net = pin_net.get((name, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        terminals = design["nets"][net]["terminals"]
        for instance, pin in terminals:
            if instance == "PIN" and design["pins"].get(pin, {}).get("net") == net and not pin.startswith("scan"):
                return pin
        driver = [instance for instance, pin in terminals if instance != "PIN" and pin in OUTPUT_PINS]
        if not driver:
            return None
        source = None
        for pin in ("CLK", "A"):
            if (driver[0], pin) in pin_net:
                source = pin_net[(driver[0], pin)]
                break
        net = source
    return None


def buffered(net, design, pin_net, net_loads):
    """The net and every net behind buffers and inverters that it drives, with the number of
    inversions on the way to each (repair may put inverter pairs on a chain)."""
    found = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop(0)
        for instance, pin in net_loads.get(current, []):
            if instance == "PIN" or pin != "A":
                continue
            master = design["components"][instance]["master"]
            if re.search(r"__(inv|clkinv|clkinvlp|bufinv)_", master):
                inversion = 1
            elif re.search(r"__(buf|bufbuf|clkbuf|clkdlybuf|dlygate|dlymetal)", master):
                inversion = 0
            else:
                continue
            output = pin_net.get((instance, "X" if inversion == 0 else "Y"))
            if output and output not in found:
                found[output] = found[current] + inversion
                queue.append(output)
    return found


def trace_chains(design, settings, check):
    pin_net = {}
    net_loads = {}
    for net, data in design["nets"].items():
        for instance, pin in data["terminals"]:
            pin_net[(instance, pin)] = net
            net_loads.setdefault(net, []).append((instance, pin))
    scan_flops = {name for name, data in design["components"].items() if re.search(r"__s(e)?df", data["master"])}
    chained = set()
    lengths = {}
    chain_count = int(settings["chain_count"])
    ring_chain = int(settings["ring_chain"])
    for chain in range(chain_count):
        port_in = design["pins"].get("scan_in[%d]" % chain)
        port_out = design["pins"].get("scan_out[%d]" % chain)
        if not port_in or not port_out:
            check.require(False, "chain %d: scan ports missing" % chain)
            continue
        net = port_in["net"]
        flops = []
        while net is not None:
            nets = buffered(net, design, pin_net, net_loads)
            loads = [instance for item in nets for instance, pin in net_loads.get(item, []) if pin == "SCD"]
            if not loads:
                break
            inverted = [item for item in nets if nets[item] % 2 and any(pin == "SCD" for _, pin in net_loads.get(item, []))]
            check.require(not inverted, "chain %d: scan data inverted on the way to %s" % (chain, loads[0]))
            if len(loads) > 1 or loads[0] in chained:
                check.require(False, "chain %d: scan data fans out or loops at net %s" % (chain, net))
                break
            flops.append(loads[0])
            chained.add(loads[0])
            net = pin_net.get((loads[0], "Q"))
        tail = buffered(net, design, pin_net, net_loads) if net is not None else {}
        reached = port_out["net"] in tail and tail[port_out["net"]] % 2 == 0
        check.require(reached and flops, "chain %d does not reach scan_out[%d]" % (chain, chain))
        clocks = {clock_of(flop, design, pin_net) for flop in flops}
        expected = "clk_ring" if chain == ring_chain else "clk"
        check.require(clocks == {expected}, "chain %d runs on %s, not %s" % (chain, sorted(map(str, clocks)), expected))
        if flops:
            check.require("sync_stage1" not in flops[-1], "chain %d ends on a synchronizer first stage" % chain)
        lengths[chain] = len(flops)
        check.figure("chain %d (%s)" % (chain, expected), len(flops))
    missing = scan_flops - chained
    check.require(not missing, "%d scan flops are in no chain" % len(missing))
    core = [length for chain, length in lengths.items() if chain != ring_chain]
    if core:
        check.require(max(core) - min(core) <= 1, "core chains are unbalanced: %d to %d" % (min(core), max(core)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="the flow's chain report, read for its lockup count")
    parser.add_argument("--variant", default="base", help="south holds utilization to the revision's limit")
    parser.add_argument("--report", help="file for the figures")
    parser.add_argument("--report-only", action="store_true", help="write the figures, fail only on unreadable input")
    parser.add_argument("--flip-macro", help="test mode: turn this macro upside down before checking")
    parser.add_argument("--expect-failure", action="store_true", help="test mode: pass only if the check fails")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        design = read_def(args.def_path)
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
        lefs = [os.path.join(flow_home, CELL_LEF)]
        lefs += [os.path.join(pdk_root, SRAM_LEF, name + ".lef") for name in (settings["data_macro"], settings["check_macro"])]
        sizes = read_lef_sizes(lefs)
        for key in ("target_utilization", "max_region_density", "chain_count", "ring_chain", "signal_layers",
                    "lower_row", "upper_row", "north_row", "macro_parent", "edge_margin", "macro_halo", "gap_halo",
                    "south_check_channel_halo", "check_macro",
                    "die_margin_x", "die_margin_y", "pin_edge_keepout"):
            if key not in settings:
                raise Unreadable("settings lack %s" % key)
        lockups = None
        if args.chains:
            with open(args.chains) as handle:
                match = re.search(r"lockup latches (\d+)", handle.read())
            if not match:
                raise Unreadable("%s has no lockup count" % args.chains)
            lockups = int(match.group(1))
        missing = {data["master"] for data in design["components"].values()} - set(sizes)
        if missing:
            raise Unreadable("no LEF size for %s" % sorted(missing)[:5])
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print("check_floorplan: cannot read input: %s" % error)
        return 2

    components = design["components"]
    parent = settings["macro_parent"]
    rows = {}
    try:
        for row in ("lower_row", "upper_row", "north_row"):
            rows[row] = [find_macro(components, parent, name) for name in settings[row]]
    except Unreadable as error:
        print("check_floorplan: cannot read input: %s" % error)
        return 2

    if args.flip_macro:
        name = find_macro(components, parent, args.flip_macro)
        x, y, orient = components[name]["place"]
        components[name]["place"] = (x, y, {"N": "FS", "FS": "N"}.get(orient, "N"))

    check = Check()

    # Flow settings
    check.require(settings["signal_layers"] == "met1-met4", "signal layers are %s" % settings["signal_layers"])
    check.require(int(settings["chain_count"]) == 16, "chain count is %d" % settings["chain_count"])
    check.require(settings["max_region_density"] <= 0.65, "region density target is above 65%")
    check.require(settings["target_utilization"] == 0.52, "utilization target is not 52%")

    # Outline
    outline = design["outline"]
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    die_x0, die_x1, die_y0, die_y1 = xs[0], xs[-1], ys[0], ys[-1]
    notch = [(x, y) for x, y in outline if x not in (die_x0, die_x1) or y not in (die_y0, die_y1)]
    check.require(len(outline) == 6 and len(notch) >= 1, "the die is not a rectangle with one notch")
    notch_x = min((x for x, _ in notch), default=die_x1)
    notch_y = min((y for _, y in notch), default=die_y1)
    margin_x, margin_y = settings["die_margin_x"], settings["die_margin_y"]
    core_x0, core_x1 = die_x0 + margin_x, die_x1 - margin_x
    core_y0, core_y1 = die_y0 + margin_y, die_y1 - margin_y
    core_notch_x, core_notch_y = notch_x - margin_x, notch_y - margin_y
    width, height = core_x1 - core_x0, core_y1 - core_y0
    core_area = width * height - (core_x1 - core_notch_x) * (core_y1 - core_notch_y)
    check.figure("core W x H (um)", "%.2f x %.2f" % (width, height))
    check.figure("notch (um)", "%.2f x %.2f" % (core_x1 - core_notch_x, core_y1 - core_notch_y))
    check.figure("core area (mm2)", "%.4f" % (core_area / 1e6))
    check.figure("die area (mm2)", "%.4f" % (polygon_area(outline) / 1e6))

    # Macros
    macros = [name for name, data in components.items() if data["master"].startswith("sky130_sram_")]
    boxes = {name: bbox(components[name], sizes) for name in macros}
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    expected_orient = {}
    for name in rows["lower_row"]:
        expected_orient[name] = "FS"
    for name in rows["upper_row"]:
        expected_orient[name] = {"MX": "FS", "R0": "N"}[settings.get("upper_row_orient", "R0")]
    for name in rows["north_row"]:
        expected_orient[name] = "N"
    for name in macros:
        orient = components[name]["place"][2]
        box = boxes[name]
        check.require(expected_orient.get(name) == orient, "macro %s is %s, not %s" % (name, orient, expected_orient.get(name)))
        on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box)
        check.require(on_grid, "macro %s is off the manufacturing grid" % name)
        site_x = (box[0] - core_x0) / 0.46
        site_y = (box[1] - core_y0) / 2.72
        check.require(abs(site_x - round(site_x)) < 1e-6 and abs(site_y - round(site_y)) < 1e-6,
                      "macro %s is off the placement grid" % name)
        inside = box[0] >= core_x0 + settings["edge_margin"] - 0.5 and box[2] <= core_x1 - settings["edge_margin"] + 0.5
        inside = inside and box[1] >= core_y0 and box[3] <= core_y1
        inside = inside and not (box[2] > core_notch_x and box[3] > core_notch_y)
        check.require(inside, "macro %s breaks the edge margin or enters the notch" % name)
        check.figure("macro %s" % name.replace("\\", ""), "%s %.2f %.2f %.2f %.2f" % ((orient,) + box))
    for first in macros:
        for second in macros:
            a, b = boxes[first], boxes[second]
            if first < second:
                apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                check.require(apart >= 2 * settings["macro_halo"], "macros %s and %s are %.1f um apart" % (first, second, apart))

    # Standard cells: keep-outs and area
    cell_area = 0.0
    # Keep-outs: macro_halo on the faces, gap_halo on the sides, and in the revision one row on
    # the check macros' faces towards each other
    keep_outs = {}
    for macro, mbox in boxes.items():
        bottom = top = settings["macro_halo"]
        if args.variant == "south" and components[macro]["master"] == settings["check_macro"]:
            if macro in rows["lower_row"]:
                top = settings["south_check_channel_halo"]
            else:
                bottom = settings["south_check_channel_halo"]
        keep_outs[macro] = (mbox[0] - settings["gap_halo"], mbox[1] - bottom, mbox[2] + settings["gap_halo"], mbox[3] + top)
    centres = []
    for name, data in components.items():
        if name in boxes or data["place"] is None:
            continue
        if data["master"].startswith(EXCLUDED_MASTERS):
            continue
        box = bbox(data, sizes)
        area = (box[2] - box[0]) * (box[3] - box[1])
        cell_area += area
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, area, data["master"]))
        for macro, keep in keep_outs.items():
            if box[0] < keep[2] - 1e-6 and box[2] > keep[0] + 1e-6 and box[1] < keep[3] - 1e-6 and box[3] > keep[1] + 1e-6:
                check.require(False, "cell %s lies in the keep-out of %s" % (name, macro))
    unplaced = [name for name, data in components.items() if data["place"] is None]
    check.require(not unplaced, "%d components are unplaced" % len(unplaced))
    utilization = cell_area / (core_area - macro_area)
    check.figure("cell area, no fill or decap (um2)", "%.0f" % cell_area)
    check.figure("macro area (um2)", "%.0f" % macro_area)
    check.figure("utilization", "%.3f" % utilization)
    limit = settings["south_max_utilization"] if args.variant == "south" else settings["target_utilization"]
    check.require(utilization <= limit, "utilization %.3f is above %.2f" % (utilization, limit))

    # Region densities
    # Free area is counted on a 2 um raster: inside the core, outside macros and placement blockages.
    step = 2.0
    columns = int(math.ceil((die_x1 - die_x0) / step))
    lines = int(math.ceil((die_y1 - die_y0) / step))
    centre_x = die_x0 + (np.arange(columns) + 0.5) * step
    centre_y = die_y0 + (np.arange(lines) + 0.5) * step
    grid_x, grid_y = np.meshgrid(centre_x, centre_y)
    free = (grid_x > core_x0) & (grid_x < core_x1) & (grid_y > core_y0) & (grid_y < core_y1)
    free &= ~((grid_x > core_notch_x) & (grid_y > core_notch_y))
    for x0, y0, x1, y1 in list(boxes.values()) + design["blockages"]:
        free &= ~((grid_x > x0) & (grid_x < x1) & (grid_y > y0) & (grid_y < y1))
    upper_bottom = min(boxes[name][1] for name in rows["upper_row"])
    upper_top = max(boxes[name][3] for name in rows["upper_row"])
    # Below the upper row's shorter macros, in the gaps, the pin channel and the south strip, only
    # taps, repeaters and the ties of the macros' unused ports may stand, and the strips over those
    # macros join the band.
    upper_short_top = min(boxes[name][3] for name in rows["upper_row"])
    below = [master for x, y, area, master in centres if y < upper_short_top]
    logic = [master for master in below if not master.startswith(BELOW_ROW_MASTERS)]
    check.figure("buffers, ties and taps in the gaps and below the upper row", len(below) - len(logic))
    check.require(not logic, "%d cells other than buffers lie in the gaps or below the upper row (%s)" % (len(logic), ", ".join(sorted(set(logic))[:5])))
    regions = {
        "logic band": (core_x0, upper_short_top, core_notch_x, core_y1),
        "strip under the notch": (core_notch_x, upper_short_top, core_x1, core_notch_y),
    }
    for label, (x0, y0, x1, y1) in regions.items():
        inside = (grid_x > x0) & (grid_x < x1) & (grid_y > y0) & (grid_y < y1)
        free_area = float(np.count_nonzero(free & inside)) * step * step
        used = sum(area for x, y, area, _ in centres if x0 < x < x1 and y0 < y < y1)
        density = used / free_area if free_area else float("inf")
        check.figure("density, %s" % label, "%.3f (%.0f of %.0f um2)" % (density, used, free_area))
        check.require(density <= settings["max_region_density"], "%s density %.3f is above %.2f" % (label, density, settings["max_region_density"]))

    # Pins
    side_counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.require(pin["layer"] == "met5", "supply pin %s is on %s" % (name, pin["layer"]))
            continue
        if pin["place"] is None:
            check.require(False, "pin %s is not placed" % name)
            continue
        x, y = pin["place"]
        if abs(x - die_x0) < 5:
            side = "west"
        elif abs(x - die_x1) < 5:
            side = "east"
        elif abs(y - die_y0) < 5:
            side = "south"
        elif abs(y - notch_y) < 5 and x > notch_x:
            side = "notch_south"
        elif abs(x - notch_x) < 5 and y > notch_y:
            side = "notch_west"
        else:
            side = "north"
        side_counts[side] = side_counts.get(side, 0) + 1
        expected = [wanted for pattern, wanted in PIN_SIDES if fnmatch_name(pattern, name)]
        check.require(expected and expected[0] == side, "pin %s is on the %s edge, not %s" % (name, side, expected))
        check.require(pin["layer"] in PIN_LAYERS, "pin %s is on %s" % (name, pin["layer"]))
        if side in ("west", "east"):
            check.require(y - die_y0 >= settings["pin_edge_keepout"], "pin %s is within %d um of the south edge" % (name, settings["pin_edge_keepout"]))
        if side in ("west", "east"):
            check.require(y > upper_top, "pin %s is below the logic band" % name)
    for side in sorted(side_counts):
        check.figure("pins, %s" % side, side_counts[side])

    # Routing layers
    for net, data in design["nets"].items():
        above = data["layers"] - SIGNAL_LAYERS
        check.require(not above, "net %s is routed on %s" % (net, sorted(above)))

    # Scan chains
    trace_chains(design, settings, check)
    if lockups is not None:
        check.figure("lockup latches", lockups)

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(check.lines) + "\n")
            for failure in check.failures:
                handle.write("over target: %s\n" % failure)
    for line in check.lines:
        print(line)
    for failure in check.failures[:50]:
        print("FAIL %s" % failure)
    if len(check.failures) > 50:
        print("FAIL and %d more" % (len(check.failures) - 50))

    failed = bool(check.failures)
    if args.flip_macro:
        failed = any(args.flip_macro in failure and " is " in failure for failure in check.failures)
    if args.expect_failure:
        print("check_floorplan: %s, as the test expects" % ("failed" if failed else "PASSED, which the test does not expect"))
        return 0 if failed else 1
    if args.report_only:
        return 0
    print("check_floorplan: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

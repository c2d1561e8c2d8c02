#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with some outputs made internal."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
STATE_CELLS = re.compile(r"__(s?e?df|dl|sdl)|sram")

# Gates and their complements, of equal pins, at drive 1 where both exist
LIBRARY = "sky130_fd_sc_hd__"
PAIRS = [("a21o", "a21oi"), ("a22o", "a22oi"), ("a31o", "a31oi"), ("a211o", "a211oi"), ("o21a", "o21ai"),
         ("o22a", "o22ai"), ("and2", "nand2"), ("and3", "nand3"), ("or2", "nor2"), ("or3", "nor3"),
         ("xor2", "xnor2")]
TWINS = {}
for plain, inverting in PAIRS:
    TWINS[f"{LIBRARY}{plain}_1"] = (f"{LIBRARY}{inverting}_1", "X", "Y")
    TWINS[f"{LIBRARY}{inverting}_1"] = (f"{LIBRARY}{plain}_1", "Y", "X")


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"port {port} not in the port list of {top}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The port becomes a wire, so that its drivers stay and read nothing.
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def nearest(text, port):
    """The gate with a twin that lies fewest gates before the port, by logic alone."""
    driver = {}
    inputs = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        for pin, net in PIN.findall(body):
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                driver[net] = (master, name)
            else:
                inputs.setdefault(name, []).append(net)

    level = [port]
    seen = set()
    while level:
        found = []
        following = []
        for net in level:
            if net not in driver or driver[net][1] in seen:
                continue
            master, name = driver[net]
            seen.add(name)
            if master in TWINS:
                found.append((name, master))
            if not STATE_CELLS.search(master):
                following.extend(inputs.get(name, []))
        if found:
            return sorted(found)[0]
        level = following
    sys.exit(f"no gate with a twin before {port}")


def swap_cell(text, instance, old, new, old_pin, new_pin):
    start = re.search(r"^\s*" + re.escape(old) + r"\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"no instance {instance} of {old}")
    end = text.index(");", start.end())
    body = text[start.end():end]
    if f".{old_pin}(" not in body:
        sys.exit(f"instance {instance} has no pin {old_pin}")
    body = body.replace(f".{old_pin}(", f".{new_pin}(")
    head = text[start.start():start.end()].replace(old, new, 1)
    print(f"changed {instance} from {old} to {new}")
    return text[:start.start()] + head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[], help="an output to leave out")
    parser.add_argument("--invert-near", metavar="NET",
                        help="turn the gate nearest before this net into its complement")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.invert_near:
        instance, master = nearest(text, args.invert_near)
        text = swap_cell(text, instance, master, *TWINS[master])
    text = drop_ports(text, args.top, args.drop_port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Share separation on a gate-level netlist.

Every register that holds one share of a variable gets a label (variable,
share). Most carry a share tag in their name (_s0, _s1, share0, share1), and
the variable is then the name with the tag and the cipher's inner/cross split
removed, bit index kept. The bus ports' operation queue (op_t queue [2] in
ahb_port) is a packed struct whose flops are named by bit alone, so we label
it from the struct's layout: bit b of share0 and bit b of share1 in one entry
are the two shares of one variable. A queue whose width differs from that
layout fails the check, because its labels would be wrong. The scheduler's
merge_base0 and merge_base1 hold the two shares of the block being merged.

We walk back from the D, DE and SCD pins of every register and from every
output port bit to registers and input ports, and a cone that reaches both
shares of one variable fails. The two hold registers of the unmasking module
are where the shares meet by design. What leaves them is ciphertext, so they
count as public sources.

The read data ports (ahb_ram_hrdata, ahb_nvm_hrdata) are endpoints with
labels of their own, like the write data ports as sources: bits 31:0 carry
share 0 and bits 63:32 share 1, and bits i and i+32 are one variable. The
netlist does not say which register variable an output bit carries, so we
match it with all of them. A share-0 bit is taken as share 0 of every
variable in its cone, so its cone fails if it reaches both shares of one
variable or share 1 of any variable, and the same holds for share 1. The bus
master keeps the two halves of hrdata in separate domains, and a wrong share
on one half would be joined there.

Names alone pair the two shares of a variable only inside one register group,
while a word's shares pass through several groups (the port's pending
register, the queue, the scheduler entry, the merge base, the cipher's input),
so share 0 of a bit can sit in one group while share 1 of the same bit sits in
another. Every labelled register and port carries its share domain, so the
check also holds each cone to one domain: a cone that reaches share 0 of any
variable and share 1 of any variable fails as a join of domains. Only the
cipher's cross-domain registers (h1_cross_s0/1, h2_cross_s0/1) take one share
of each domain by design (the product of share 0 of one bit and share 1 of
another, masked with a fresh bit); for them the domain rule is left out and
the rule of one variable holds.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SHARE_TAG = re.compile(r"(_s([01])\b|_s([01])(?=[\[.$])|share([01]))")
MERGE_BASE = re.compile(r"(?<=\.merge_base)([01])(?=\[|$)")
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[rx]|sdl)")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(s?dlclkp)")
UNMASK = re.compile(r"(^|\.)u_unmask\.hold_s[01]")
CROSS_DOMAIN = re.compile(r"(^|\.)h[12]_cross_s[01](\[|$)")
DATA_PINS = ("D", "DE", "SCD")
INPUT_SHARES = {"ahb_ram_hwdata": 32, "ahb_nvm_hwdata": 32}
OUTPUT_SHARES = {"ahb_ram_hrdata": 32, "ahb_nvm_hrdata": 32}

# Operation queues, by instance and window address bits
QUEUE = re.compile(r"^(u_(?:ram|nvm)_port)\.queue\[(\d+)\]\[(\d+)\]$")
QUEUE_WINDOW_BITS = {"u_ram_port": 14, "u_nvm_port": 32}
QUEUE_ENTRIES = 2


def queue_fields(window_bits, units):
    """Fields of op_t, most significant first."""
    slots = 8 if units == 3 else 16
    return [("write", 1), ("block", window_bits - 3), ("mask", 8),
            ("share0", 64), ("share1", 64), ("slot", (slots - 1).bit_length())]


class QueueLayout:
    def __init__(self, units):
        self.fields = {}
        self.width = {}
        for port, window_bits in QUEUE_WINDOW_BITS.items():
            low = 0
            self.fields[port] = []
            for field, width in reversed(queue_fields(window_bits, units)):
                self.fields[port].append((field, low, width))
                low += width
            self.width[port] = low
        self.highest = defaultdict(lambda: -1)

    def field(self, port, bit):
        for field, low, width in self.fields[port]:
            if low <= bit < low + width:
                return field, bit - low
        return None, None

    def label(self, name):
        """Share label of a queue flop, and whether the name is a queue flop."""
        match = QUEUE.match(name)
        if not match:
            return None, False
        port, entry, bit = match.group(1), int(match.group(2)), int(match.group(3))
        self.highest[(port, entry)] = max(self.highest[(port, entry)], bit)
        field, index = self.field(port, bit)
        if field in ("share0", "share1"):
            return (f"{port}.queue[{entry}].share#[{index}]", int(field[-1])), True
        return None, True

    def errors(self, registers):
        found = []
        for (port, entry), highest in sorted(self.highest.items()):
            if highest + 1 != self.width[port]:
                found.append(f"{port}.queue[{entry}] is {highest + 1} bits wide, the layout has {self.width[port]}")
        for port in QUEUE_WINDOW_BITS:
            entries = sorted(entry for key, entry in self.highest if key == port)
            if entries and entries != list(range(QUEUE_ENTRIES)):
                found.append(f"{port} has queue entries {entries}, the queue has {QUEUE_ENTRIES}")
            if not entries and any(name.startswith(port + ".") for name in registers):
                found.append(f"{port} has registers but no flop named {port}.queue[E][B]")
        return found


def to_json(netlist, liberty, work):
    out = os.path.join(work, "netlist.json")
    reads = "".join(f"read_liberty -lib {path}; " for path in liberty)
    script = (f"{reads}"
              f"read_verilog {netlist}; "
              f"hierarchy -auto-top; flatten; write_json {out}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.stderr.write(run.stderr[-2000:])
        sys.exit("cannot read the netlist")
    with open(out) as handle:
        return json.load(handle)


def clean(name):
    name = name.lstrip("\\")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"_reg(?=\[|$)", "", name)
    return name.replace("\\", "")


def classify_register(name, queue):
    if UNMASK.search(name):
        return None
    label, in_queue = queue.label(name)
    if in_queue:
        return label
    match = MERGE_BASE.search(name)
    if match:
        return MERGE_BASE.sub("#", name, count=1), int(match.group(1))
    match = SHARE_TAG.search(name)
    if not match:
        return None
    share = int(next(group for group in match.groups()[1:] if group is not None))
    variable = SHARE_TAG.sub("#", name, count=1)
    variable = re.sub(r"_(inner|cross)_#", "_nl_#", variable)
    return variable, share


def classify_port(name, index, table):
    if name in table:
        width = table[name]
        return (f"{name}[{index % width}]", index // width)
    return None


class Netlist:
    def __init__(self, design, units):
        modules = design["modules"]
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        module = tops[0] if tops else max(modules.values(), key=lambda m: len(m.get("cells", {})))

        self.queue = QueueLayout(units)
        self.driver = {}
        self.source = {}
        self.owner = {}
        self.registers = []
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            if not directions:
                # Taps, fill and decap have supply pins only, which the netlist leaves out
                if not connections:
                    continue
                sys.exit(f"no pin directions for {kind}: the Liberty file does not cover it")
            if SEQUENTIAL.match(kind) and not CLOCK_GATE.match(kind):
                name = clean(cell_name)
                label = classify_register(name, self.queue)
                for pin, bits in connections.items():
                    if directions.get(pin) == "output":
                        for bit in bits:
                            self.source[bit] = label
                            self.owner[bit] = name
                self.registers.append((name, cell, label))
                continue
            inputs = [bit for pin, bits in connections.items() if directions.get(pin) == "input" for bit in bits]
            for pin, bits in connections.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = inputs

        self.outputs = []
        for port_name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                name = f"{port_name}[{index}]"
                if port["direction"] == "input":
                    self.source[bit] = classify_port(port_name, index, INPUT_SHARES)
                    self.owner[bit] = name
                elif port["direction"] == "output":
                    self.outputs.append((name, bit, classify_port(port_name, index, OUTPUT_SHARES)))

        self.errors = self.queue.errors([name for name, _, _ in self.registers])
        self.cache = {}

    def cone(self, bit):
        """Register outputs and input ports behind one net."""
        if bit in self.cache:
            return self.cache[bit]
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            node = stack.pop()
            if isinstance(node, str) or node in seen:
                continue
            seen.add(node)
            if node in self.source:
                found.add(node)
                continue
            stack.extend(self.driver.get(node, []))
        self.cache[bit] = found
        return found

    def register_cone(self, cell, pins=DATA_PINS):
        found = set()
        for pin in pins:
            for bit in cell["connections"].get(pin, []):
                found |= self.cone(bit)
        return found

    def labels(self, sources):
        return {self.source[bit] for bit in sources if self.source[bit]}


def joined_variables(labels):
    shares = defaultdict(set)
    for variable, share in labels:
        shares[variable].add(share)
    return sorted(v for v, s in shares.items() if len(s) == 2)


def joined_domains(labels):
    """Both share domains in one cone: the first variable of each domain, by name."""
    domains = defaultdict(set)
    for variable, share in labels:
        domains[share].add(variable)
    if len(domains) < 2:
        return []
    found = []
    for share in (0, 1):
        more = len(domains[share]) - 1
        found.append(f"{min(domains[share])} share {share}" + (f" and {more} more" if more else ""))
    return found


def check(netlist):
    registers = 0
    violations = []
    for name, cell, _ in netlist.registers:
        if UNMASK.search(name):
            continue
        registers += 1
        labels = netlist.labels(netlist.register_cone(cell))
        joined = joined_variables(labels)
        if not joined and not CROSS_DOMAIN.search(name):
            joined = joined_domains(labels)
        if joined:
            violations.append((name, joined))

    for name, bit, label in netlist.outputs:
        labels = netlist.labels(netlist.cone(bit))
        joined = joined_variables(labels)
        if label:
            joined += sorted(f"{variable} share {share}" for variable, share in labels if share != label[1])
        elif not joined:
            joined = joined_domains(labels)
        if joined:
            violations.append((name, joined))
    return registers, len(netlist.outputs), violations


def unlabelled(netlist):
    """Unlabelled registers that take share data.

    A register counts if its D or DE cone reaches a labelled register, a write
    data port or another register that counts. The scan data pin is left out,
    because in test mode a chain passes every register's data along.
    """
    cones = {}
    for name, cell, label in netlist.registers:
        if label is None and not UNMASK.search(name):
            cones[name] = {netlist.owner[bit] for bit in netlist.register_cone(cell, ("D", "DE"))}
    labelled = {netlist.owner[bit]: label for bit, label in netlist.source.items() if label}
    direct = {name for name, sources in cones.items() if sources & labelled.keys()}
    reached = set(direct)
    changed = True
    while changed:
        changed = False
        for name, sources in cones.items():
            if name not in reached and sources & reached:
                reached.add(name)
                changed = True

    rows = []
    for name in sorted(reached):
        shares = sorted({labelled[source][1] for source in cones[name] if source in labelled})
        rows.append((name, "direct" if name in direct else "through unlabelled", shares))
    return rows


def write_unlabelled(netlist, path):
    groups = defaultdict(list)
    for name, how, shares in unlabelled(netlist):
        key = re.sub(r"\[\d+\]", "[*]", name)
        match = QUEUE.match(name)
        if match:
            key += f" {netlist.queue.field(match.group(1), int(match.group(3)))[0]}"
        groups[(key, how, tuple(shares))].append(name)
    with open(path, "w") as handle:
        handle.write(f"{sum(len(members) for members in groups.values())} unlabelled registers take share data\n")
        for (key, how, shares), members in sorted(groups.items()):
            domains = ",".join(str(share) for share in shares) or "-"
            handle.write(f"{len(members):6d}  {key}  {how}  shares {domains}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
    parser.add_argument("--liberty", action="append", default=[
        f"{kit}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        f"{kit}/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
        f"{kit}/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"])
    parser.add_argument("--units", type=int, default=3, help="cipher layers U, which sets the queue's slot field")
    parser.add_argument("--report")
    parser.add_argument("--unlabelled", metavar="FILE", help="list unlabelled registers that take share data")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        design = to_json(arguments.netlist, arguments.liberty, work)
    netlist = Netlist(design, arguments.units)
    registers, outputs, violations = check(netlist)

    lines = [f"QUEUE {error}" for error in netlist.errors]
    for name, joined in violations[:50]:
        lines.append(f"JOINED {name}: {', '.join(joined[:4])}")
    lines += [f"registers checked {registers}", f"output bits checked {outputs}",
              f"violations {len(violations)}, queue errors {len(netlist.errors)}"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if arguments.unlabelled:
        write_unlabelled(netlist, arguments.unlabelled)

    if registers == 0:
        sys.exit("no register was checked")
    sys.exit(1 if violations or netlist.errors else 0)


if __name__ == "__main__":
    main()

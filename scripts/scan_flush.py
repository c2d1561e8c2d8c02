#!/usr/bin/env python3
"""Shifts pseudo-random data through every scan chain of the placed netlist in simulation."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST_SCRIPT = ROOT / "scripts" / "scan_netlist.tcl"
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
SRAM_SHELLS = ROOT / "tests" / "scan" / "sram_stubs.sv"
PASS_LINE = "SCAN FLUSH PASS"

INSTANCE = re.compile(r"^ (sky130_\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^ assign (.+?) = (.+?);$", re.M)
SCAN_IN_WIDTH = re.compile(r"^ input \[(\d+):0\] scan_in;$", re.M)
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
REPORT_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)")


class CheckFailed(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def step(message, started):
    print(f"[{time.monotonic() - started:6.1f} s] {message}", flush=True)


def require_tools():
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} not found")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            raise CheckFailed(f"{variable} is not set")
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            raise CheckFailed(f"missing cell model {model}")
    return models


def read_report(path):
    chains = {}
    for line in path.read_text().splitlines():
        match = REPORT_LINE.match(line)
        if match:
            index, clock, length, first, last = match.groups()
            chains[int(index)] = {
                "clock": clock,
                "length": int(length),
                "first": plain(first),
                "last": plain(last),
            }
    if not chains:
        raise CheckFailed(f"no chains in {path}")
    return chains


def write_netlist(def_path, netlist, log, threads):
    environment = dict(os.environ, SCAN_DEF=str(def_path), SCAN_NETLIST=str(netlist))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(NETLIST_SCRIPT)]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckFailed(f"netlist not written, see {log}")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.spans = {}
        self.outputs = {}
        self.loads = {}
        self.inverting = set()
        self.scan_flops = 0
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.spans[name] = match.span()
            if "SCD" in pins:
                self.scan_flops += 1
                self.loads.setdefault(pins["SCD"], []).append((name, "SCD"))
                if "Q" in pins:
                    self.outputs[name] = pins["Q"]
            elif BUFFER.match(master) and "A" in pins and "X" in pins:
                self.loads.setdefault(pins["A"], []).append((name, "A"))
                self.outputs[name] = pins["X"]
            elif INVERTER.match(master) and "A" in pins and "Y" in pins:
                self.loads.setdefault(pins["A"], []).append((name, "A"))
                self.outputs[name] = pins["Y"]
                self.inverting.add(name)
        for target, source in ASSIGN.findall(text):
            self.loads.setdefault(plain(source), []).append((plain(target), "assign"))
        width = SCAN_IN_WIDTH.search(text)
        if not width:
            raise CheckFailed("the netlist has no scan_in bus")
        self.chain_count = int(width.group(1)) + 1

    # Scan inputs and output ports a net reaches through buffers, inverters and assigns. Timing
    # repair may put inverter pairs on a chain; an odd count would invert the shifted data.
    def reach(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                if pin == "SCD":
                    found.append(("flop", name, inversions))
                elif pin == "assign":
                    pending.append((name, inversions))
                else:
                    pending.append((self.outputs[name], inversions + (name in self.inverting)))
        for kind, name, inversions in found:
            if inversions % 2:
                raise CheckFailed(f"scan data reaches {name} inverted")
        return [(kind, name) for kind, name, _ in found]

    def trace(self, chain):
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            found = self.reach(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise CheckFailed(f"chain {chain}: {len(found)} scan loads after {where}")
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckFailed(f"chain {chain} ends on {name}")
                return flops
            flops.append(name)
            if len(flops) > self.scan_flops:
                raise CheckFailed(f"chain {chain} loops")
            net = self.outputs.get(name)
            if net is None:
                raise CheckFailed(f"chain {chain}: {name} drives nothing")


def compare_chains(netlist, report):
    traced = {}
    for chain in range(netlist.chain_count):
        if chain not in report:
            raise CheckFailed(f"chain {chain} is missing from the chain report")
        flops = netlist.trace(chain)
        expected = report[chain]
        if not flops:
            raise CheckFailed(f"chain {chain} holds no flops")
        if len(flops) != expected["length"]:
            raise CheckFailed(f"chain {chain}: {len(flops)} flops in the netlist, {expected['length']} in the report")
        if (flops[0], flops[-1]) != (expected["first"], expected["last"]):
            raise CheckFailed(f"chain {chain}: the netlist's ends differ from the report, which may be from another run")
        traced[chain] = flops
    extra = sorted(set(report) - set(traced))
    if extra:
        raise CheckFailed(f"the report lists chains {extra} that the netlist has no ports for")
    stitched = sum(len(flops) for flops in traced.values())
    if stitched != netlist.scan_flops:
        raise CheckFailed(f"{netlist.scan_flops - stitched} scan flops are on no chain")
    return traced


# Faults for the negative run
def swap_outputs(text, first, second):
    names = [f"scan_out[{first}]", f"scan_out[{second}]"]
    for name in names:
        if name not in text:
            raise CheckFailed(f"{name} is not in the netlist")
    swapped = text.replace(names[0], "@swap@").replace(names[1], names[0]).replace("@swap@", names[1])
    return swapped, {first, second}


def cut_chain(text, netlist, traced, chain):
    flop = traced[chain][len(traced[chain]) // 2]
    start, end = netlist.spans[flop]
    statement, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise CheckFailed(f"no scan input pin on {flop}")
    print(f"cut chain {chain} before {flop}")
    return text[:start] + statement + text[end:], {chain}


def verilate(sources, directory, log, threads):
    # The C++ is compiled without optimization. At the default level the compiler needs several
    # minutes for this netlist, and the shift itself runs in about a second either way.
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "scan_flush_tb",
        "-Mdir", str(directory), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        *map(str, sources),
    ]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = directory / "Vscan_flush_tb"
    if result.returncode != 0 or not binary.is_file():
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-8:])
        free = shutil.disk_usage(directory).free / 1e9
        raise CheckFailed(f"bench not built ({free:.1f} GB free), see {log}; it ends:\n{tail}")
    return binary


def simulate(binary, lengths, bits, log):
    command = [str(binary), "+verilator+seed+1", f"+bits={bits}"]
    command += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    lines = Path(log).read_text().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("ERROR"):
            print(line)
    failing = {int(match.group(1)) for match in (re.match(r"ERROR chain (\d+):", line) for line in lines) if match}
    passed = result.returncode == 0 and any(PASS_LINE in line for line in lines) and not failing
    if not passed and not failing:
        raise CheckFailed(f"the flush stopped without a verdict, see {log}")
    return passed, failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="placed and stitched DEF")
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the stitch stage")
    parser.add_argument("--out", type=Path, required=True, help="build folder")
    parser.add_argument("--bits", type=int, default=300, help="bits checked after the longest chain is full")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--swap-outputs", type=int, nargs=2, metavar="CHAIN", help="swap two scan_out connections")
    parser.add_argument("--cut-chain", type=int, metavar="CHAIN", help="tie low the scan input of a flop midway along a chain")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the flush fails on the faulted chains alone")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        models = require_tools()
        for path in (args.def_path, args.chains):
            if not path.is_file():
                raise CheckFailed(f"{path} not found, run make place first")
        faulted = bool(args.swap_outputs) or args.cut_chain is not None
        if args.expect_failure and not faulted:
            raise CheckFailed("--expect-failure needs a fault")

        # Snapshot of the layout
        # Layout runs may rewrite these files at any time, so the check works on copies taken
        # together and fails if the netlist and the report disagree.
        args.out.mkdir(parents=True, exist_ok=True)
        def_copy = args.out / "placed.def"
        report_copy = args.out / "scan_chains.rpt"
        shutil.copyfile(args.chains, report_copy)
        shutil.copyfile(args.def_path, def_copy)
        report = read_report(report_copy)

        # Netlist
        netlist_path = args.out / "linosa_mee.v"
        write_netlist(def_copy, netlist_path, args.out / "netlist.log", args.threads)
        netlist = Netlist(netlist_path.read_text())
        traced = compare_chains(netlist, report)
        step(f"netlist written: {netlist.scan_flops} scan flops on {netlist.chain_count} chains", started)
        for chain, flops in traced.items():
            print(f"chain {chain:2d}  {report[chain]['clock']:8s}  {len(flops):5d} flops")
        def_copy.unlink()

        # Fault
        bench_netlist = netlist_path
        expected_failures = set()
        if faulted:
            text = netlist.text
            if args.swap_outputs:
                text, expected_failures = swap_outputs(text, *args.swap_outputs)
                print(f"swapped scan_out[{args.swap_outputs[0]}] and scan_out[{args.swap_outputs[1]}]")
            if args.cut_chain is not None:
                text, cut = cut_chain(text, netlist, traced, args.cut_chain)
                expected_failures |= cut
            bench_netlist = args.out / "linosa_mee_fault.v"
            bench_netlist.write_text(text)

        # Bench
        sources = [*models, SRAM_SHELLS, bench_netlist, BENCH]
        binary = verilate(sources, args.out / "obj", args.out / "verilate.log", args.threads)
        step("bench built", started)
        lengths = {chain: len(flops) for chain, flops in traced.items()}
        passed, failing = simulate(binary, lengths, args.bits, args.out / "flush.log")
        step("flush done", started)
        # The compiled bench takes about 300 MB a run and is not read again; the logs stay.
        shutil.rmtree(args.out / "obj")
    except (CheckFailed, OSError, subprocess.SubprocessError) as error:
        print(f"scan flush: cannot check: {error}")
        return 1

    elapsed = time.monotonic() - started
    if args.expect_failure:
        if passed:
            print(f"scan flush: the faulted netlist passed ({elapsed:.0f} s)")
            return 1
        if failing != expected_failures:
            print(f"scan flush: chains {sorted(failing)} failed, expected {sorted(expected_failures)} ({elapsed:.0f} s)")
            return 1
        print(f"scan flush: failed on chains {sorted(failing)} as expected ({elapsed:.0f} s)")
        return 0
    if not passed:
        print(f"scan flush: FAILED on chains {sorted(failing)} ({elapsed:.0f} s)")
        return 1
    print(f"scan flush: {len(lengths)} chains passed ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

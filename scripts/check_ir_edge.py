#!/usr/bin/env python3
"""Holds the static drop of the block fed at its met5 strap ends to its limit."""

import argparse
import csv
import hashlib
import json
import os
import sys

NETS = ("VPWR", "VGND")
FEEDS = ("pins", "edges")


class Unreadable(Exception):
    pass


def read_summary(path):
    summary = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 2:
                    raise Unreadable("%s: unparsed line %r" % (path, line.rstrip()))
                summary[words[0]] = float(words[1])
    except (OSError, ValueError) as error:
        raise Unreadable("%s: %s" % (path, error))
    for key in ("supply_v", "power_mw", "macro_mw", "annotated_pins", "pins"):
        if key not in summary:
            raise Unreadable("%s has no %s" % (path, key))
    return summary


def worst_drop(path, net, supply):
    """Largest drop of the net's pins (V) and the pin where it is."""
    worst = None
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VPWR" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise Unreadable("%s has no pin voltages" % path)
    return worst


def signoff_figures(path, def_path):
    """Sign-off's own drop by net, after checking that its run read this layout."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        with open(def_path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, ValueError) as error:
        raise Unreadable("%s: %s" % (path, error))
    # The south revision's runs also read the base's DEF, as their frozen start, but none of the
    # base's other files.
    inputs = report.get("inputs", {})
    name = os.path.relpath(def_path)
    folder = os.path.dirname(name) + os.sep
    own = [other for other in inputs if other != name and other.startswith(folder)]
    if inputs.get(name) != digest or not own:
        raise Unreadable("%s is a sign-off run of another layout than %s" % (path, def_path))
    items = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name", "").startswith("drop/"):
            items[item["name"][5:]] = item.get("text", "")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the analysis: summary.txt and FEED_NET.csv")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run whose activity was used")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF that was analysed")
    parser.add_argument("--limit", type=float, required=True, help="largest drop fed at the strap ends, percent of the supply")
    parser.add_argument("--leave-out", help="test mode: take this net's figures as missing")
    parser.add_argument("--expect-failure", action="store_true", help="test mode: pass only if the check fails")
    args = parser.parse_args()

    figures = {}
    try:
        summary = read_summary(os.path.join(args.results, "summary.txt"))
        signoff = signoff_figures(args.signoff, args.def_path)
        supply = summary["supply_v"]
        for feed in FEEDS:
            for net in NETS:
                path = os.path.join(args.results, "%s_%s.csv" % (feed, net))
                if net == args.leave_out or not os.path.exists(path):
                    continue
                figures[feed, net] = worst_drop(path, net, supply)
    except (OSError, Unreadable, ValueError, KeyError) as error:
        print("check_ir_edge: cannot read input: %s" % error)
        return 2

    failures = []
    if summary["annotated_pins"] < 0.95 * summary["pins"]:
        failures.append("activity on only %d of %d pins" % (summary["annotated_pins"], summary["pins"]))
    print("%-40s %.2f V" % ("supply", supply))
    print("%-40s %.1f mW, %.1f mW of it added to the macros" % ("power", summary["power_mw"], summary["macro_mw"]))
    print("%-40s %d of %d" % ("pins with the workload's activity", summary["annotated_pins"], summary["pins"]))
    for feed in FEEDS:
        for net in NETS:
            if (feed, net) not in figures:
                failures.append("no drop of %s fed at the %s" % (net, feed))
                continue
            drop, where, x, y = figures[feed, net]
            percent = 100 * drop / supply
            print("%-40s %6.2f mV %5.2f %%  at %s (%.1f, %.1f)" % ("%s fed at the %s" % (net, feed), 1000 * drop, percent, where, x, y))
            if feed == "edges" and percent > args.limit:
                failures.append("%s fed at the strap ends drops %.2f %% against %.2f %%" % (net, percent, args.limit))
    for net in NETS:
        print("%-40s %s" % ("%s, sign-off's own" % net, signoff.get(net, "not in the sign-off run")))
    for failure in failures:
        print("FAIL %s" % failure)

    failed = bool(failures)
    if args.leave_out:
        failed = any(args.leave_out in failure for failure in failures)
    if args.expect_failure:
        print("check_ir_edge: %s, as the test expects" % ("failed" if failed else "PASSED, which the test does not expect"))
        return 0 if failed else 1
    print("check_ir_edge: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold a stage's figures to their targets: setup slack to a floor (zero unless given), hold
slack and global-route overflow to zero."""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = float(parts[1])
    return figures


def route_overflow(path):
    total = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line)
            if match:
                total = int(match.group(1))
    if total is None:
        sys.exit(f"no congestion total in {path}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", help="figures file of the placed timing stage")
    parser.add_argument("--route-log", help="log of the global route stage")
    parser.add_argument("--setup-floor", type=float, default=0.0,
                        help="least setup slack that passes, in ns (default 0)")
    arguments = parser.parse_args()
    if not arguments.timing and not arguments.route_log:
        sys.exit("nothing to check")

    failed = False
    if arguments.timing:
        figures = read_figures(arguments.timing)
        for name, floor in (("setup_wns_ns", arguments.setup_floor), ("hold_wns_ns", 0.0)):
            if name not in figures:
                sys.exit(f"{name} missing from {arguments.timing}")
            status = "FAIL" if figures[name] < floor else "PASS"
            failed |= status == "FAIL"
            print(f"{status} {name} {figures[name]:.3f} (at least {floor:.3f})")
    if arguments.route_log:
        overflow = route_overflow(arguments.route_log)
        status = "FAIL" if overflow > 0 else "PASS"
        failed |= status == "FAIL"
        print(f"{status} global route overflow {overflow} tracks")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Midpoints of routed connections, for buffers on nets that the router took round a detour.

Reads a routed DEF and, on standard input, one request a line:
    NET DRIVER_X DRIVER_Y LOAD_X LOAD_Y        (DEF units)
and writes for each request a line:
    NET ROUTED_LENGTH X Y                      (DEF units)
where ROUTED_LENGTH is the length of the net's wiring on the way from the driver's pin to the
load's pin, and X Y the point half way along that way that lies outside every --keep-out box
(macros and their halos), nearest to the middle. Layers are not told apart: a via joins the
same point on two layers. Any request that can't be answered (net not found, no wiring, no way
from driver to load) stops the script with an error.
"""

import argparse
import heapq
import re
import sys


def read_routes(def_path, wanted):
    """Segments ((x0, y0), (x1, y1)) of each wanted net's regular wiring."""
    routes = {}
    in_nets = False
    current = None
    statement = []

    def finish(name, tokens):
        segments = []
        points = []
        wiring = [k for k, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
        i = wiring[0] if wiring else len(tokens)
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                points = []
                i += 2  # layer name follows
                continue
            if token == "RECT" or token == "VIRTUAL":
                # a patch or a virtual point: skip its parenthesised figures
                j = tokens.index(")", i)
                i = j + 1
                points = []
                continue
            if token == "(":
                j = tokens.index(")", i)
                figures = tokens[i + 1:j]
                previous = points[-1] if points else None
                x = previous[0] if figures[0] == "*" else int(figures[0])
                y = previous[1] if figures[1] == "*" else int(figures[1])
                point = (x, y)
                if previous is not None and previous != point:
                    segments.append((previous, point))
                points.append(point)
                i = j + 1
                continue
            i += 1
        routes[name] = segments

    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                statement = []
            if current is None:
                continue
            statement.extend(re.findall(r"\(|\)|[^\s()]+", stripped))
            if stripped.endswith(";"):
                finish(current, statement)
                current = None
    return routes


def graph(segments):
    nodes = set()
    for a, b in segments:
        nodes.add(a)
        nodes.add(b)
    edges = {node: [] for node in nodes}
    for a, b in segments:
        # split the segment at every node that lies on it (T junctions)
        on = [n for n in nodes if on_segment(n, a, b)]
        on.sort(key=lambda n: abs(n[0] - a[0]) + abs(n[1] - a[1]))
        for p, q in zip(on, on[1:]):
            length = abs(p[0] - q[0]) + abs(p[1] - q[1])
            edges[p].append((q, length))
            edges[q].append((p, length))
    return edges


def on_segment(n, a, b):
    if a[0] == b[0] == n[0]:
        return min(a[1], b[1]) <= n[1] <= max(a[1], b[1])
    if a[1] == b[1] == n[1]:
        return min(a[0], b[0]) <= n[0] <= max(a[0], b[0])
    return n == a or n == b


def nearest(edges, point):
    return min(edges, key=lambda n: abs(n[0] - point[0]) + abs(n[1] - point[1]))


def shortest_way(edges, start, end):
    distance = {start: 0}
    before = {}
    queue = [(0, start)]
    while queue:
        d, node = heapq.heappop(queue)
        if node == end:
            break
        if d > distance[node]:
            continue
        for other, length in edges[node]:
            if d + length < distance.get(other, float("inf")):
                distance[other] = d + length
                before[other] = node
                heapq.heappush(queue, (d + length, other))
    if end not in distance:
        return None
    way = [end]
    while way[-1] != start:
        way.append(before[way[-1]])
    way.reverse()
    return way


def inside(point, boxes):
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in boxes)


def middle(way, boxes):
    """The point on the way, outside the boxes, nearest to half its length (None if none)."""
    lengths = [0]
    for p, q in zip(way, way[1:]):
        lengths.append(lengths[-1] + abs(p[0] - q[0]) + abs(p[1] - q[1]))
    half = lengths[-1] / 2
    step = 1000  # one micron at the usual 1000 units a micron
    candidates = []
    for (p, q), start in zip(zip(way, way[1:]), lengths):
        length = abs(p[0] - q[0]) + abs(p[1] - q[1])
        for k in range(0, max(length, 1) // step + 1):
            t = min(k * step, length)
            x = p[0] + (q[0] - p[0]) * t // max(length, 1)
            y = p[1] + (q[1] - p[1]) * t // max(length, 1)
            if not inside((x, y), boxes):
                candidates.append((abs(start + t - half), (x, y)))
    if not candidates:
        return lengths[-1], None
    return lengths[-1], min(candidates)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--keep-out", nargs=4, type=int, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()
    requests = []
    for line in sys.stdin:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"route_midpoint: unreadable request: {line.strip()}")
        requests.append((fields[0].replace("\\", ""), fields[0], *map(int, fields[1:])))
    routes = read_routes(args.def_file, {r[0] for r in requests})
    for name, original, dx, dy, lx, ly in requests:
        segments = routes.get(name)
        if not segments:
            sys.exit(f"route_midpoint: net {original} has no wiring in {args.def_file}")
        edges = graph(segments)
        start = nearest(edges, (dx, dy))
        end = nearest(edges, (lx, ly))
        way = shortest_way(edges, start, end)
        if way is None:
            sys.exit(f"route_midpoint: net {original}: no way from the driver to the load")
        length, point = middle(way, args.keep_out)
        if point is None:
            sys.exit(f"route_midpoint: net {original}: the whole way lies in keep-outs")
        print(original, length, point[0], point[1])


if __name__ == "__main__":
    main()

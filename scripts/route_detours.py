#!/usr/bin/env python3
"""List the nets whose global-route guides run far beyond the span of their pins.

A net's guide length is the sum of its guide boxes' long sides, less one gcell
each. Its span is the half perimeter of its cells' origins, counted 1.5 times for
a net of more than three pins to allow for the Steiner tree.
"""

import argparse
import collections
import re
import sys


def read_def(path):
    places = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = re.search(r"- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                if line.startswith("    - "):
                    net = line.split()[1]
                    nets[net] = []
                if net is not None:
                    for cell, _pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if cell in places:
                            nets[net].append(places[cell])
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
    if not places or not nets:
        sys.exit(f"route_detours: no components or nets in {path}")
    return nets


def read_guides(path, gcell):
    lengths = collections.Counter()
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5 and net is not None:
                x0, y0, x1, y1 = map(int, fields[:4])
                lengths[net] += max(x1 - x0, y1 - y0) - gcell
    if not lengths:
        sys.exit(f"route_detours: no guides in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--gcell", type=int, default=570, help="gcell size in database units")
    parser.add_argument("--limit", type=float, default=100.0, help="detour in um that is listed")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    arguments = parser.parse_args()

    nets = read_def(arguments.def_file)
    lengths = read_guides(arguments.guide_file, arguments.gcell)
    detours = []
    for name, pins in nets.items():
        if len(pins) < 2 or name not in lengths:
            continue
        xs = [x for x, _ in pins]
        ys = [y for _, y in pins]
        span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        factor = 1.0 if len(pins) <= 3 else 1.5
        extra = (lengths[name] - factor * span) / arguments.units
        detours.append((extra, name, span / arguments.units, lengths[name] / arguments.units, len(pins)))
    detours.sort(reverse=True)
    listed = [entry for entry in detours if entry[0] > arguments.limit]
    print(f"{len(detours)} nets, {len(listed)} with over {arguments.limit:g} um of detour, "
          f"{sum(1 for entry in detours if entry[0] > arguments.limit / 2)} over {arguments.limit / 2:g} um")
    for extra, name, span, length, pins in listed:
        print(f"{name:60s} span {span:8.1f} um  guides {length:8.1f} um  pins {pins}")


if __name__ == "__main__":
    main()

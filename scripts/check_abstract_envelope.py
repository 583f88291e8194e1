#!/usr/bin/env python3
"""Fail when a revised abstract obstructs more than the one the top was routed against.

Usage: check_abstract_envelope.py BASE.lef REVISED.lef

The top keeps the wires that it routed against BASE, so every obstruction of
REVISED must lie inside the obstructions of BASE on the same layer, and both must
have the same pins.
"""
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        sys.exit(f"{path}: {len(macros)} macros, expected one")
    pins = sorted(re.findall(r"^  PIN (\S+)$", text, re.M))
    start = text.find("\n  OBS")
    if start < 0:
        sys.exit(f"{path}: no OBS section")
    end = text.find("\n  END", start)
    if end < 0:
        sys.exit(f"{path}: OBS section not closed")
    boxes = {}
    layer = None
    for line in text[start + 1:end].splitlines()[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            boxes.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None and len(words) == 6 and words[5] == ";":
            boxes[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            sys.exit(f"{path}: unparsed line in OBS: {line.strip()}")
    if not boxes:
        sys.exit(f"{path}: empty OBS section")
    return macros[0], pins, boxes


def covered(box, boxes):
    # Obstructions of a routed block are whole rectangles per layer, so one base
    # rectangle must hold each revised one.
    x0, y0, x1, y1 = box
    return any(a0 <= x0 and b0 <= y0 and x1 <= a1 and y1 <= b1 for a0, b0, a1, b1 in boxes)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base_name, base_pins, base = read_abstract(sys.argv[1])
    name, pins, revised = read_abstract(sys.argv[2])
    failures = []
    if name != base_name:
        failures.append(f"macro {name}, base {base_name}")
    if pins != base_pins:
        failures.append(f"pins differ: {len(pins)} against {len(base_pins)} of the base")
    for layer, boxes in sorted(revised.items()):
        for box in boxes:
            if not covered(box, base.get(layer, [])):
                failures.append(f"{layer} obstruction {' '.join(f'{value:g}' for value in box)} reaches outside the base's")
    count = sum(len(boxes) for boxes in revised.values())
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"PASS {count} obstructions on {len(revised)} layers lie inside the base abstract's, {len(pins)} pins alike")


if __name__ == "__main__":
    main()

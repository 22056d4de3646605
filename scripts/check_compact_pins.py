#!/usr/bin/env python3
"""Hold the compact die's abstract to release 1.2's pin list, with the east half moved by the change of width."""

import argparse
import re
import sys

TOLERANCE_UM = 1e-3


def read_list(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if line.startswith("#") or fields[0] == "name" or len(fields) != 6:
                continue
            name, layer, x, y, width, height = fields
            pins[name] = (layer, float(x), float(y), float(width), float(height))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", body)
        if len(shapes) != 1:
            raise ValueError(f"{path}: pin {name} has {len(shapes)} shapes")
        layer, *box = shapes[0]
        lx, ly, ux, uy = (float(value) for value in box)
        pins[name] = (layer, (lx + ux) / 2, (ly + uy) / 2, ux - lx, uy - ly)
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="release 1.2's pin list")
    parser.add_argument("--reference-width", type=float, required=True, help="width of the die of the pin list")
    parser.add_argument("--height", type=float, required=True, help="height that both dies share")
    args = parser.parse_args()

    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok

    try:
        listed = read_list(args.pins)
        (width, height), pins = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL compact pins: {error}")
        return 1

    shift = width - args.reference_width
    check("outline.height", abs(height - args.height) < TOLERANCE_UM, f"{width:.3f} x {height:.3f} um")
    check("pins.names", sorted(pins) == sorted(listed),
          f"{len(pins)} signal pins, {len(listed)} listed, differing {sorted(set(pins) ^ set(listed))[:4]}")

    kept = moved = 0
    wrong = []
    for name, (layer, x, y, pin_width, pin_height) in sorted(listed.items()):
        if name not in pins:
            continue
        east = x > args.reference_width / 2
        expected = (layer, x + shift if east else x, y, pin_width, pin_height)
        actual = pins[name]
        if actual[0] != expected[0] or any(abs(a - b) > TOLERANCE_UM for a, b in zip(actual[1:], expected[1:])):
            wrong.append(name)
        elif east:
            moved += 1
        else:
            kept += 1
    check("pins.places", not wrong and kept + moved == len(listed),
          f"{kept} pins in place, {moved} moved {shift:+.3f} um with the east edge, {len(wrong)} elsewhere: {wrong[:4]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

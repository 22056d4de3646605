#!/usr/bin/env python3
"""Compare two abstracts of one macro: the same statements and the same pins, whatever the order of the pins."""

import argparse
import re
import sys


def parts(path):
    with open(path) as handle:
        text = handle.read()
    text = "\n".join(line.rstrip() for line in text.splitlines() if not line.startswith("#"))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text + "\n", re.M | re.S):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text + "\n", flags=re.M | re.S)
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return pins, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first_pins, first_rest = parts(args.first)
        second_pins, second_rest = parts(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1
    differ = sorted(name for name in set(first_pins) | set(second_pins)
                    if first_pins.get(name) != second_pins.get(name))
    if differ or first_rest != second_rest:
        print(f"FAIL abstract: pins that differ: {differ[:5]}; outline and blockages "
              f"{'differ' if first_rest != second_rest else 'agree'}")
        return 1
    print(f"PASS abstract: {len(first_pins)} pins, outline and blockages equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

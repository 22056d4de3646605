#!/usr/bin/env python3
"""Worst setup and hold figures of scan_en and scan_in in shift models, at one input transition on the port."""
import argparse
import re
import sys


def tables(text, pin_pattern):
    """Each timing group of the pins that match: (pin, type, index_2, rows of values)."""
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\) \{.*?index_2\("([^"]+)"\)', text, re.S)}
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        if not re.fullmatch(pin_pattern, pin):
            continue
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            for template, values in re.findall(r"_constraint\((\w+)\) \{\s*values\((.*?)\);", group, re.S):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
                yield pin, kind, templates[template], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="shift Liberty files")
    parser.add_argument("--transition", type=float, default=20.0, help="port transition in ps")
    args = parser.parse_args()
    for path in args.models:
        text = open(path).read()
        worst = {}
        for label, pattern in (("scan_en", r"scan_en"), ("scan_in", r"scan_in\[\d+\]")):
            for pin, kind, index, rows in tables(text, pattern):
                if args.transition not in index:
                    sys.exit(f"FAIL {path}: {pin} has no column at {args.transition} ps")
                column = index.index(args.transition)
                value = max(row[column] for row in rows)
                key = (label, kind.split("_")[0])
                worst[key] = max(worst.get(key, value), value)
        if len(worst) != 4:
            sys.exit(f"FAIL {path}: found {sorted(worst)}, expected setup and hold of scan_en and scan_in")
        print(f"Scan arcs {path}: " + ", ".join(f"{label} {kind} {value:.1f} ps"
                                              for (label, kind), value in sorted(worst.items())))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cells and leakage of a routed DEF by threshold flavour, and what the SLVT cells add against their LVT twins."""
import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_leakage(pattern):
    """Mean leakage over the input states of each cell, in pW, from every Liberty file that matches."""
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"FAIL no Liberty file matches {pattern}")
    leakage = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n  cell \((\S+)\) \{(.*?)\n  \}", text, re.S):
            values = [float(value) for value in re.findall(
                r"leakage_power \(\) \{\s*value : ([-\d.e]+);[^}]*?related_pg_pin : VDD;", match.group(2))]
            if values:
                leakage[match.group(1)] = sum(values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="final DEF")
    parser.add_argument("--liberty", required=True, help="glob of the standard cells' Liberty files at one corner")
    args = parser.parse_args()

    leakage = read_leakage(args.liberty)
    text = open(args.routed).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL no COMPONENTS section in {args.routed}")

    cells = {flavour: 0 for flavour in FLAVOURS.values()}
    power = {flavour: 0.0 for flavour in FLAVOURS.values()}
    slvt_as_lvt = 0.0
    missing = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M):
        found = re.match(r"(.+)_ASAP7_75t_(SL|L|R)$", master)
        if not found or master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        flavour = FLAVOURS[found.group(2)]
        if master not in leakage:
            missing.add(master)
            continue
        cells[flavour] += 1
        power[flavour] += leakage[master]
        if flavour == "SLVT":
            twin = f"{found.group(1)}_ASAP7_75t_L"
            if twin not in leakage:
                missing.add(twin)
                continue
            slvt_as_lvt += leakage[twin]
    if missing:
        sys.exit(f"FAIL no leakage for {len(missing)} masters, such as {sorted(missing)[0]}")

    total_cells = sum(cells.values())
    total_power = sum(power.values())
    print(f"Leakage: {os.path.basename(args.liberty)}, mean over input states, standard cells only")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"Leakage: {flavour:4s} {cells[flavour]:6d} cells {100.0 * cells[flavour] / total_cells:5.1f}%  "
              f"{power[flavour] / 1e6:8.3f} uW  {100.0 * power[flavour] / total_power:5.1f}% of the leakage")
    print(f"Leakage: total {total_power / 1e6:.3f} uW; the SLVT cells leak {power['SLVT'] / 1e6:.3f} uW, "
          f"{(power['SLVT'] - slvt_as_lvt) / 1e6:.3f} uW more than their LVT twins would")


if __name__ == "__main__":
    main()

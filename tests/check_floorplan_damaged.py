#!/usr/bin/env python3
"""Feed the floorplan check damaged copies of the layout: each copy must fail, the intact layout must pass."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_floorplan.py"


def flip_north_sram(placed, floorplan):
    return re.sub(r"(g_sram\\\[4\\\]\.u_sram\.u_macro fakeram_256x64 .*?\) )FS", r"\1N", placed, count=1), floorplan


def pixel_pin_east(placed, floorplan):
    die = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) ", placed).group(1)
    pattern = r"(- pix_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+"
    return re.sub(pattern, rf"\g<1>{int(die) - 42}", placed, count=1, flags=re.S), floorplan


def drop_halo_blockages(placed, floorplan):
    return re.sub(r"^BLOCKAGES \d+ ;.*?^END BLOCKAGES\n", "", placed, flags=re.M | re.S), floorplan


def break_chain(placed, floorplan):
    return re.sub(r"( \( \S+ SI \))", "", placed, count=1), floorplan


def mix_clocks(placed, floorplan):
    # The first flop of chain 7 moves from aclk to clk. A port held constant in the functional constraints gets no
    # input buffer, so the flop may sit on the port's net itself.
    first = re.search(r"- scan_in\[7\] \( PIN scan_in\[7\] \) \( (\S+) (A|SI) \)", placed)
    flop = first.group(1)
    if first.group(2) == "A":
        flop = re.search(rf"- \S+ \( {re.escape(flop)} Y \)(?: \( \S+ \S+ \))*? \( (\S+) SI \)", placed).group(1)
    terminal = f" ( {flop} CLK )"
    placed = placed.replace(terminal, "", 1)
    return placed.replace("- clk ( PIN clk )", "- clk ( PIN clk )" + terminal, 1), floorplan


def signal_on_m8(placed, floorplan):
    return re.sub(r"(\n    - pix_data\[1\] \( PIN pix_data\[1\] \) \( \S+ \S+ \))",
                  r"\1 + ROUTED M8 ( 1000 1000 ) ( 2000 * )", placed, count=1), floorplan


def overfill_core(placed, floorplan):
    # Two thousand gates of the netlist become large scan flops.
    head, components, tail = re.split(r"(?<=\n)(?=COMPONENTS |END COMPONENTS)", floorplan, maxsplit=2)
    count = [0]

    def grow(match):
        count[0] += 1
        return match.group(1) + ("SDFHx4_ASAP7_75t_R" if count[0] <= 2000 else match.group(2))
    components = re.sub(r"(\n    - (?!PHY_)\S+ )(\S+_ASAP7_75t_\w+)", grow, components)
    return placed, head + components + tail


def raise_pixel_pin(placed, floorplan):
    pattern = r"(- pix_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)"
    return re.sub(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 270}", placed, count=1, flags=re.S), \
        floorplan


def turn_east_sram(placed, floorplan):
    return re.sub(r"(g_sram\\\[1\\\]\.u_sram\.u_macro fakeram_256x64 .*?\) )FN", r"\1N", placed, count=1), floorplan


DAMAGES = [flip_north_sram, pixel_pin_east, drop_halo_blockages, break_chain, mix_clocks, signal_on_m8, overfill_core]
COMPACT_DAMAGES = [raise_pixel_pin, turn_east_sram]


def run(floorplan, placed, options):
    result = subprocess.run([sys.executable, str(CHECK), *options, "--floorplan", floorplan, "--placed", placed],
                            capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", help="settings files, each over the one before")
    parser.add_argument("--outline", default="standard")
    parser.add_argument("--pin-list")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    options = [option for path in args.settings or ["flow/settings.tcl"] for option in ("--settings", path)]
    options += ["--outline", args.outline] + (["--pin-list", args.pin_list] if args.pin_list else [])
    damages = DAMAGES + (COMPACT_DAMAGES if args.outline == "compact" else [])
    passed = failed = 0
    code, failures = run(args.floorplan, args.placed, options)
    if code == 0:
        print("PASS intact layout passes")
        passed += 1
    else:
        print(f"FAIL intact layout fails: {failures[:3]}")
        failed += 1

    placed_text = Path(args.placed).read_text()
    floorplan_text = Path(args.floorplan).read_text()
    with tempfile.TemporaryDirectory() as folder:
        for damage in damages:
            placed, floorplan = damage(placed_text, floorplan_text)
            if placed == placed_text and floorplan == floorplan_text:
                print(f"FAIL {damage.__name__}: the damage found nothing to change")
                failed += 1
                continue
            placed_path = Path(folder) / "placed.def"
            floorplan_path = Path(folder) / "floorplan.def"
            placed_path.write_text(placed)
            floorplan_path.write_text(floorplan)
            code, failures = run(str(floorplan_path), str(placed_path), options)
            if code != 0 and failures:
                print(f"PASS {damage.__name__} is caught: {failures[0]}")
                passed += 1
            else:
                print(f"FAIL {damage.__name__} is not caught")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

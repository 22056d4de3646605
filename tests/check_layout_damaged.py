#!/usr/bin/env python3
"""Feed the routed-layout checks damaged copies of the layout: each damage must make its own check fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK_LAYOUT = ROOT / "scripts" / "check_layout.py"
LAYOUT_TIMING = ROOT / "scripts" / "layout_timing.tcl"


# DEF DAMAGES

def flop_output_nets(text):
    """Nets driven by a scan flop's QN, as (net, flop), in file order."""
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    found = []
    for match in re.finditer(r"^\s*- (\S+) ((?:\( \S+ \S+ \) ?)+)", nets, re.M):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin == "QN":
                found.append((match.group(1), inst))
    return found


def overload_flop(text):
    """Forty data inputs of other flops move onto one flop's output net."""
    net, flop = flop_output_nets(text)[0]
    moved = []

    def take(match):
        if len(moved) < 40 and match.group(1) != flop:
            moved.append(match.group(0))
            return ""
        return match.group(0)
    nets_start = text.index("\nNETS ")
    head, tail = text[:nets_start], text[nets_start:]
    tail = re.sub(r" \( (\S+) D \)", take, tail)
    tail = re.sub(rf"(\n\s*- {re.escape(net)})( )", lambda match: match.group(1) + "".join(moved) + match.group(2), tail,
                  count=1)
    return head + tail, "fanout.data_flops", rf"most loads (\d+) at {re.escape(flop.replace(chr(92), ''))}"


def to_slvt(text):
    """Half of the RVT and LVT cells become their SLVT twins."""
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("SL" if count[0] % 2 else match.group(2))
    head, components, tail = re.split(r"(?=^COMPONENTS |^END COMPONENTS)", text, maxsplit=2, flags=re.M)
    components = re.sub(r"(\n\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L)\b", swap, components)
    return head + components + tail, "cells.slvt_share", None


def shrink_core(text):
    """The rows of the upper third of the core go, so the same cells fill a smaller core."""
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$", text, re.M)
    heights = sorted({int(y) for y in rows})
    cut = heights[len(heights) * 2 // 3]
    text = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", lambda row: "" if int(row.group(1)) >= cut else row.group(0),
                  text, flags=re.M)
    return text, "cells.utilization", None


def drop_nets(text):
    """The connectivity is missing."""
    return re.sub(r"^NETS \d+ ;.*?^END NETS\n", "", text, flags=re.M | re.S), "layout.read", None


DEF_DAMAGES = [overload_flop, to_slvt, shrink_core, drop_nets]


# SPEF DAMAGES

def scale_nets(text, selected, factor):
    """Capacitances to ground and between nets of the selected nets, times factor."""
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    out = []
    current = None
    in_caps = False
    for line in text.splitlines(keepends=True):
        if line.startswith("*D_NET "):
            index = line.split()[1].lstrip("*")
            current = selected(names.get(index, index).replace("\\", ""))
            in_caps = False
            if current:
                parts = line.split()
                line = f"{parts[0]} {parts[1]} {float(parts[2]) * factor:g}\n"
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_caps = False
        elif in_caps and current:
            parts = line.split()
            parts[-1] = f"{float(parts[-1]) * factor:g}"
            line = " ".join(parts) + "\n"
        out.append(line)
    return "".join(out)


def slow_clock_leaf(text):
    """One leaf of the clk tree carries forty times its load."""
    leaf = sorted(set(re.findall(r"^\*\d+ (clknet_leaf_\d+_clk)$", text, re.M)))[0]
    return scale_nets(text, lambda name: name == leaf, 40.0), "clocks.clk.SS"


def slow_lane(text):
    """Every net inside lane 0 carries six times its load."""
    return scale_nets(text, lambda name: name.startswith("g_lane[0].u_lane."), 6.0), "stages.spread"


SPEF_DAMAGES = [slow_clock_leaf, slow_lane]


# RUNS

def results(output):
    return {match.group(2): (match.group(1), match.group(3))
            for match in re.finditer(r"^(PASS|FAIL) (\S+): (.*)$", output, re.M)}


def run_layout(settings, routed):
    options = [option for path in settings for option in ("--settings", path)]
    result = subprocess.run([sys.executable, str(CHECK_LAYOUT), *options, "--routed", routed],
                            capture_output=True, text=True)
    return result.returncode, results(result.stdout)


def run_timing(netlist, spef, sdc, scratch):
    environment = dict(os.environ, LAYOUT_NETLIST=netlist, LAYOUT_SPEF=spef, SDC_FILE=sdc, CORNER="SS",
                       REPORT_DIR=str(scratch))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(LAYOUT_TIMING)], env=environment,
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, results(result.stdout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", help="settings files, each over the one before")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    args.settings = args.settings or ["flow/settings.tcl"]
    passed = failed = 0

    def expect(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    routed = Path(args.routed).read_text()
    code, intact = run_layout(args.settings, args.routed)
    print(f"NOTE intact layout: {', '.join(f'{name} {state}' for name, (state, _) in sorted(intact.items()))}")
    with tempfile.TemporaryDirectory() as scratch:
        for damage in DEF_DAMAGES:
            text, check, pattern = damage(routed)
            path = Path(scratch) / f"{damage.__name__}.def"
            path.write_text(text)
            code, found = run_layout(args.settings, str(path))
            state, detail = found.get(check, ("missing", ""))
            ok = code != 0 and state == "FAIL"
            if ok and pattern:
                loads = re.search(pattern, detail)
                ok = bool(loads) and int(loads.group(1)) >= 40
            expect(f"damaged.{damage.__name__}", ok, f"{check} {state}: {detail[:120]}")

        spef = Path(args.spef).read_text()
        code, intact = run_timing(args.netlist, args.spef, args.sdc, Path(scratch) / "intact")
        print(f"NOTE intact timing: {', '.join(f'{name} {state}' for name, (state, _) in sorted(intact.items()))}")
        for damage in SPEF_DAMAGES:
            text, check = damage(spef)
            path = Path(scratch) / f"{damage.__name__}.spef"
            path.write_text(text)
            code, found = run_timing(args.netlist, str(path), args.sdc, Path(scratch) / damage.__name__)
            state, detail = found.get(check, ("missing", ""))
            expect(f"damaged.{damage.__name__}", code != 0 and state == "FAIL", f"{check} {state}: {detail[:120]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

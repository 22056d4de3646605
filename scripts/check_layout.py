#!/usr/bin/env python3
"""Hold the routed layout to the fanout, threshold-voltage and utilization targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, Report, core_box, read_def, read_lef_macros, read_settings  # noqa: E402

MAX_DATA_FANOUT = 24
MAX_SLVT_SHARE = 0.32
FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
LEF_FILES = ("lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
             "lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef")


# FANOUT

def connectivity(design, macros):
    """Driver and sinks of every net, by (instance, pin); ports as ("PIN", name)."""
    components = design["components"]
    drivers, sinks = {}, {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port = design["pins"].get(pin)
                role = "driver" if port and port["direction"] == "INPUT" else "sink"
            else:
                if inst not in components or components[inst]["master"] not in macros:
                    raise CheckError(f"net {net}: no instance or LEF for {inst}")
                direction = macros[components[inst]["master"]]["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"net {net}: {components[inst]['master']} has no pin {pin}")
                role = "driver" if direction == "OUTPUT" else "sink"
            if role == "driver":
                drivers[net] = (inst, pin)
            else:
                sinks.setdefault(net, []).append((inst, pin))
    return drivers, sinks


def data_fanout(design, macros):
    """Sink pins behind each flop output, counted through buffers and inverters."""
    components = design["components"]
    drivers, sinks = connectivity(design, macros)
    output_net = {}
    for net, (inst, pin) in drivers.items():
        output_net[(inst, pin)] = net

    def loads(net, depth=0):
        if depth > 64:
            raise CheckError(f"more than 64 buffers in a row behind net {net}")
        count = 0
        for inst, pin in sinks.get(net, []):
            master = components[inst]["master"] if inst != "PIN" else ""
            if inst != "PIN" and PASS_THROUGH.match(master):
                outputs = [name for name, direction in macros[master]["pins"].items() if direction == "OUTPUT"]
                for output in outputs:
                    if (inst, output) in output_net:
                        count += loads(output_net[(inst, output)], depth + 1)
            else:
                count += 1
        return count

    fanout = {}
    for (inst, pin), net in output_net.items():
        if inst != "PIN" and FLOP.match(components[inst]["master"]):
            fanout[inst] = fanout.get(inst, 0) + loads(net)
    return fanout


# CELLS

def cell_figures(design, macros):
    lx, ly, ux, uy = core_box(design)
    core_area = (ux - lx) * (uy - ly)
    logic = slvt = 0
    cell_area = tap_area = macro_area = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"] == "CORE WELLTAP":
            tap_area += area
        elif master["class"] == "CORE":
            logic += 1
            cell_area += area
            slvt += bool(SLVT.search(component["master"]))
    return {
        "logic_cells": logic,
        "slvt_cells": slvt,
        "utilization": (cell_area + tap_area + macro_area) / core_area,
        "cell_area": cell_area,
        "core_area": core_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", help="settings files, each over the one before")
    parser.add_argument("--routed", required=True, help="DEF of the routed and filled layout")
    parser.add_argument("--fanout-report", help="file for the load count of every flop, most loads first")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings or ["flow/settings.tcl"])
        ceiling = float(settings.get("routed_utilization_max", "nan"))
        if ceiling != ceiling:
            raise CheckError("the settings have no routed_utilization_max")
        macros = read_lef_macros([os.path.join(settings["platform_dir"], path) for path in LEF_FILES])
        design = read_def(args.routed)
        design["row_height"] = min(macro["height"] for macro in macros.values() if macro["class"] == "CORE")
        missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if missing:
            raise CheckError(f"no LEF for {missing[:5]}")

        fanout = data_fanout(design, macros)
        if not fanout:
            raise CheckError("no flop outputs found")
        worst = sorted(fanout.items(), key=lambda item: (-item[1], item[0]))
        if args.fanout_report:
            with open(args.fanout_report, "w") as handle:
                handle.write(f"{'Loads':>5}  Flop\n")
                for name, count in worst:
                    handle.write(f"{count:5d}  {name}\n")
        over = [name for name, count in worst if count > MAX_DATA_FANOUT]
        report.check("fanout.data_flops", not over,
                     f"{len(fanout)} flops, most loads {worst[0][1]} at {worst[0][0]} (limit {MAX_DATA_FANOUT}), "
                     f"{len(over)} over: {over[:4]}")

        figures = cell_figures(design, macros)
        share = figures["slvt_cells"] / figures["logic_cells"]
        report.check("cells.slvt_share", share <= MAX_SLVT_SHARE,
                     f"{figures['slvt_cells']} of {figures['logic_cells']} cells are SLVT, {100 * share:.1f}% "
                     f"(limit {100 * MAX_SLVT_SHARE:.0f}%)")
        report.check("cells.utilization", figures["utilization"] <= ceiling,
                     f"{100 * figures['utilization']:.1f}% of the core with taps and macros, cells "
                     f"{figures['cell_area']:.1f} um2 (ceiling {100 * ceiling:.0f}%)")
    except (CheckError, OSError) as error:
        report.check("layout.read", False, str(error))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# The standard outline is about 2:1 at 53% starting utilization. The compact one keeps the standard die's height,
# starts at about 67%, and stands its SRAMs back to back in pairs, so that columns 1 and 3 face east.
OUTLINES = {
    "standard": {"utilization": (0.51, 0.55), "aspect": (1.8, 2.2), "die_height": None,
                 "pins_east": (False, False, False, False)},
    "compact": {"utilization": (0.64, 0.70), "aspect": None, "die_height": 92.88,
                "pins_east": (False, True, False, True)},
}
MIN_HALO_UM = 2.0
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 7
EDGE_TOLERANCE_UM = 0.5
FLUSH_TOLERANCE_UM = 0.05
SRAM_COUNT = 8
MACRO = "fakeram_256x64"
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH = {"BUF": ("A", "Y", False), "INV": ("A", "Y", True), "HB": ("A", "Y", False)}


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(paths):
    paths = [paths] if isinstance(paths, str) else paths
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^set (\w+) (\{[^{}]*\}|\S+)", text, re.M):
            settings[match.group(1)] = match.group(2).strip("{}").strip()
    for key in ("platform_dir", "core_utilization", "core_aspect", "macro_halo", "signal_layers", "clock_layers",
                "scan_chains_core"):
        if key not in settings:
            raise CheckError(f"{', '.join(paths)}: no setting {key}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the platform's LEF files cannot be found")
    settings["platform_dir"] = settings["platform_dir"].replace("$::env(FLOW_HOME)", flow_home)
    return settings


# LEF

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1) if kind else "CORE", "pins": pins}
    return macros


# DEF

def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale))
    if not rows:
        raise CheckError(f"{path}: no rows")
    design["rows"] = rows

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for item in statements(body):
        match = re.match(r"- (\S+) (\S+)(.*)$", item, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component '{item[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != count:
        raise CheckError(f"{path}: {len(components)} components read of {count}")
    design["components"] = components

    count, body = section(text, "PINS", path)
    pins = {}
    for item in statements(body):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", item, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed pin '{item[:80]}'")
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        _, body = section(text, "BLOCKAGES", path)
        for item in statements(body):
            match = re.match(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
            if match:
                blockages.append(tuple(int(value) / scale for value in match.groups()))
    design["blockages"] = blockages

    count, body = section(text, "NETS", path)
    nets = {}
    net_layers = set()
    for item in statements(body):
        match = re.match(r"- (\S+)(.*)$", item, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed net '{item[:80]}'")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        if re.sub(r"\( \S+ \S+ \)", "", head).strip():
            raise CheckError(f"{path}: unparsed connections of net {name}")
        terminals = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            terminals.append(("PIN" if inst == "PIN" else inst.replace("\\", ""), pin))
        nets[name.replace("\\", "")] = terminals
        net_layers.update(re.findall(r"(?:ROUTED|FIXED|NEW|COVER) (M\d+|Pad)", rest))
    if len(nets) != count:
        raise CheckError(f"{path}: {len(nets)} nets read of {count}")
    design["nets"] = nets
    design["net_layers"] = net_layers
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise CheckError(f"unknown routing layer {layer}")
    return int(match.group(1))


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design):
    rows = design["rows"]
    lx = min(x for x, _, _, _, _ in rows)
    ly = min(y for _, y, _, _, _ in rows)
    ux = max(x + count * step for x, _, count, _, step in rows)
    uy = max(y for _, y, _, _, _ in rows) + design["row_height"]
    return lx, ly, ux, uy


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def sram_index(name):
    match = re.fullmatch(r"g_sram\[(\d+)\]\.u_sram\.u_macro", name)
    return int(match.group(1)) if match else None


def box_of(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_settings(report, settings, outline):
    if OUTLINES[outline]["aspect"]:
        report.check("settings.utilization", abs(float(settings["core_utilization"]) - 0.53) < 1e-9,
                     f"core_utilization {settings['core_utilization']}")
        aspect = float(settings["core_aspect"])
        low, high = OUTLINES[outline]["aspect"]
        report.check("settings.aspect", low <= aspect <= high, f"core_aspect {aspect}")
    else:
        report.check("settings.outline", settings.get("sram_arrangement") == "pairs" and settings.get("core_rows") == "328",
                     f"SRAMs in {settings.get('sram_arrangement', 'columns')}, {settings.get('core_rows', 'no')} rows")
    report.check("settings.halo", float(settings["macro_halo"]) >= MIN_HALO_UM, f"macro_halo {settings['macro_halo']} um")
    for key in ("signal_layers", "clock_layers"):
        top = layer_number(settings[key].split("-")[-1])
        report.check(f"settings.{key}", top <= TOP_SIGNAL_LAYER, f"{settings[key]}")
    report.check("settings.chains", int(settings["scan_chains_core"]) == CORE_CHAINS,
                 f"{settings['scan_chains_core']} chains on clk and one on aclk")


def check_floorplan_def(report, design, macros, outline):
    lx, ly, ux, uy = core_box(design)
    core_area = (ux - lx) * (uy - ly)
    cells = macro_area = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"] == "CORE":
            cells += area
    utilization = (cells + macro_area) / core_area
    low, high = OUTLINES[outline]["utilization"]
    report.check("floorplan.utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% of a {ux - lx:.2f} x {uy - ly:.2f} um core "
                 f"(cells {cells:.1f} um2, macros {macro_area:.1f} um2)")
    aspect = (ux - lx) / (uy - ly)
    if OUTLINES[outline]["aspect"]:
        low, high = OUTLINES[outline]["aspect"]
        report.check("floorplan.aspect", low <= aspect <= high, f"core width over height {aspect:.2f}")
    else:
        height = design["die"][3] - design["die"][1]
        report.check("floorplan.height", abs(height - OUTLINES[outline]["die_height"]) < 1e-3,
                     f"die height {height:.3f} um, core width over height {aspect:.2f}")


def check_macros(report, design, macros, halo, outline):
    lx, ly, ux, uy = core_box(design)
    srams = {}
    for name, component in design["components"].items():
        if component["master"] == MACRO:
            index = sram_index(name)
            if index is None:
                raise CheckError(f"SRAM instance {name} has no g_sram index")
            srams[index] = component
    report.check("macros.count", sorted(srams) == list(range(SRAM_COUNT)), f"SRAMs {sorted(srams)}")
    if sorted(srams) != list(range(SRAM_COUNT)):
        return srams
    half = SRAM_COUNT // 2
    for index, component in sorted(srams.items()):
        box = box_of(component, macros)
        fixed = component["status"] in ("FIXED", "FIRM")
        east = OUTLINES[outline]["pins_east"][index % half]
        if index < half:
            ok = component["orient"] == ("FN" if east else "N") and abs(box[1] - ly) <= FLUSH_TOLERANCE_UM
            where = f"orient {component['orient']}, bottom {box[1]:.3f} against core bottom {ly:.3f}"
        else:
            ok = component["orient"] == ("S" if east else "FS") and abs(box[3] - uy) <= FLUSH_TOLERANCE_UM
            where = f"orient {component['orient']}, top {box[3]:.3f} against core top {uy:.3f}"
        report.check(f"macros.sram{index}.row", ok and fixed, f"{where}, {component['status']}")

        keepout = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        rows_in = [row for row in design["rows"]
                   if overlaps(keepout, (row[0], row[1], row[0] + row[2] * row[4], row[1] + design["row_height"]))]
        covered = any(b[0] <= keepout[0] and b[1] <= max(keepout[1], ly) and b[2] >= keepout[2]
                      and b[3] >= min(keepout[3], uy) for b in design["blockages"])
        report.check(f"macros.sram{index}.halo", not rows_in and covered,
                     f"{len(rows_in)} rows inside the {halo} um halo, placement blockage {'present' if covered else 'missing'}")
    for index in range(half):
        south, north = srams[index], srams[index + half]
        report.check(f"macros.column{index}", abs(south["x"] - north["x"]) < 1e-6,
                     f"SRAM {index} at x {south['x']:.3f}, SRAM {index + half} at x {north['x']:.3f}")
    order = [srams[index]["x"] for index in range(half)]
    report.check("macros.order", order == sorted(order), "SRAM columns 0 to 3 run west to east")
    return srams


def check_pins(report, design, pin_list):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    sides = {
        "west": (lambda pin: abs(pin["x"] - die_lx) <= EDGE_TOLERANCE_UM, re.compile(r"^pix_")),
        "east": (lambda pin: abs(pin["x"] - die_ux) <= EDGE_TOLERANCE_UM, re.compile(r"^score_")),
        "north": (lambda pin: abs(pin["y"] - die_uy) <= EDGE_TOLERANCE_UM, re.compile(r"^(s_axi_|aclk$)")),
        "south": (lambda pin: abs(pin["y"] - die_ly) <= EDGE_TOLERANCE_UM, re.compile(r"^(clk|rst_n|scan_)")),
    }
    seen = set()
    for side, (on_side, pattern) in sides.items():
        names = [name for name in design["pins"] if pattern.match(re.sub(r"\[\d+\]$", "", name))]
        unplaced = [name for name in names if design["pins"][name]["x"] is None]
        wrong = [name for name in names if name not in unplaced and not on_side(design["pins"][name])]
        seen.update(names)
        report.check(f"pins.{side}", names and not unplaced and not wrong,
                     f"{len(names)} pins, {len(unplaced)} unplaced, off the edge: {wrong[:4]}")
    others = sorted(set(design["pins"]) - seen)
    report.check("pins.assigned", not others, f"pins of no side: {others[:6]}")

    pixel = [design["pins"][name]["y"] for name in design["pins"] if name.startswith("pix_")]
    middle = (die_ly + die_uy) / 2
    offset = abs(sum(pixel) / len(pixel) - middle) if pixel else float("inf")
    report.check("pins.west_centered", offset <= 0.1 * (die_uy - die_ly), f"pixel pins centred {offset:.2f} um off the middle")
    north = [design["pins"][name]["x"] for name in design["pins"] if re.match(r"^(s_axi_|aclk$)", name)]
    report.check("pins.north_east", north and min(north) >= (die_lx + die_ux) / 2,
                 f"register port pins from x {min(north) if north else 0:.2f} um, east half from {(die_lx + die_ux) / 2:.2f}")

    # The pixel and score pins keep the heights of a released die.
    if pin_list:
        with open(pin_list) as handle:
            heights = {row[0]: float(row[3]) for row in (line.strip().split(",") for line in handle)
                       if len(row) == 6 and re.match(r"^(pix_|score_)", row[0])}
        moved = [name for name in heights if design["pins"].get(name, {}).get("y") is None
                 or abs(design["pins"][name]["y"] - heights[name]) > 1e-3]
        ports = [name for name in design["pins"] if re.match(r"^(pix_|score_)", name)]
        report.check("pins.heights", sorted(heights) == sorted(ports) and not moved,
                     f"{len(heights)} pixel and score pins of {pin_list}, {len(moved)} at another height: {moved[:4]}")

    layers = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"]})
    report.check("layers.pins", all(layer_number(layer) <= TOP_SIGNAL_LAYER for layer in layers), f"signal pins on {layers}")
    above = sorted(layer for layer in design["net_layers"] if layer == "Pad" or layer_number(layer) > TOP_SIGNAL_LAYER)
    report.check("layers.nets", not above, f"signal wiring on {sorted(design['net_layers']) or 'no layer yet'}")


def check_units(report, design, srams, macros, outline):
    if len(srams) != SRAM_COUNT:
        report.check("units.lanes", False, "SRAMs missing")
        return
    lx, ly, ux, uy = core_box(design)
    middle = (ly + uy) / 2
    half = SRAM_COUNT // 2
    boxes = {index: box_of(component, macros) for index, component in srams.items()}

    def centroid(prefix):
        points = [(c["x"], c["y"]) for name, c in design["components"].items()
                  if name.startswith(prefix) and c["x"] is not None and SCAN_FLOP.match(c["master"])]
        if not points:
            raise CheckError(f"no placed registers under {prefix}")
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    for lane in range(SRAM_COUNT):
        x, y = centroid(f"g_lane[{lane}].u_lane.")
        column = lane % half
        if OUTLINES[outline]["pins_east"][column]:
            west = boxes[lane][2]
            east = boxes[lane + 1][0] if column < half - 1 else ux
        else:
            west = boxes[lane - 1][2] if column else lx
            east = boxes[lane][0]
        in_row = y < middle if lane < half else y >= middle
        report.check(f"units.lane{lane}", west <= x <= east and in_row,
                     f"registers centred at ({x:.1f}, {y:.1f}), between x {west:.1f} and {east:.1f}, "
                     f"{'south' if lane < half else 'north'} half")
    x, _ = centroid("u_input.")
    report.check("units.input", x <= boxes[0][0], f"input stage centred at x {x:.1f}, west of SRAM 0 at {boxes[0][0]:.1f}")
    east_edge = boxes[half - 1][2]
    for prefix in ("u_sorter.", "u_merge.", "u_threshold."):
        x, _ = centroid(prefix)
        report.check(f"units.{prefix[2:-1]}", x >= east_edge, f"centred at x {x:.1f}, east of the SRAMs at {east_edge:.1f}")
    x, y = centroid("u_regport.")
    report.check("units.regport", x >= east_edge and y >= middle, f"centred at ({x:.1f}, {y:.1f}), north-east corner")


# SCAN CHAINS

def check_scan(report, design, macros):
    components = design["components"]
    drivers = {}
    sink_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sink_net[("PIN", pin)] = net
                continue
            master = macros.get(components[inst]["master"]) if inst in components else None
            if master is None:
                raise CheckError(f"net {net}: no instance or LEF for {inst}")
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sink_net[(inst, pin)] = net

    def source(terminal, through_gates):
        inversions = 0
        for _ in range(256):
            net = sink_net.get(terminal)
            if net is None or net not in drivers:
                return None, inversions
            inst, pin = drivers[net]
            if inst == "PIN":
                return ("PIN", pin), inversions
            master = components[inst]["master"]
            kind = next((key for key in PASS_THROUGH if master.startswith(key)), None)
            if kind:
                inversions += PASS_THROUGH[kind][2]
                terminal = (inst, PASS_THROUGH[kind][0])
            elif through_gates and master.startswith("ICG"):
                terminal = (inst, "CLK")
            else:
                return (inst, pin), inversions
        raise CheckError(f"no source found within 256 stages behind {terminal}")

    flops = sorted(name for name, c in components.items() if SCAN_FLOP.match(c["master"]))
    plain = sorted(name for name, c in components.items() if PLAIN_FLOP.match(c["master"]))
    report.check("scan.swapped", flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops or latches without scan")

    domain = {}
    for flop in flops:
        clock, _ = source((flop, "CLK"), True)
        domain[flop] = clock[1] if clock and clock[0] == "PIN" else None
    unclocked = [flop for flop in flops if domain[flop] not in ("clk", "aclk")]
    report.check("scan.domains", not unclocked, f"flops clocked from neither clk nor aclk: {unclocked[:3]}")

    on_chain = defaultdict(int)
    for index in range(CORE_CHAINS + 1):
        chain = []
        terminal = ("PIN", f"scan_out[{index}]")
        while True:
            found, _ = source(terminal, False)
            if found is None:
                chain = None
                break
            inst, pin = found
            if inst == "PIN":
                if pin != f"scan_in[{index}]":
                    chain = None
                break
            if pin != "QN" or not SCAN_FLOP.match(components[inst]["master"]) or len(chain) > len(flops):
                chain = None
                break
            chain.append(inst)
            terminal = (inst, "SI")
        if chain is None or not chain:
            report.check(f"scan.chain{index}", False, f"scan_out[{index}] does not trace back to scan_in[{index}] through scan flops")
            continue
        clocks = sorted({domain[flop] for flop in chain})
        expected = ["clk"] if index < CORE_CHAINS else ["aclk"]
        for flop in chain:
            on_chain[flop] += 1
        report.check(f"scan.chain{index}", clocks == expected, f"{len(chain)} flops on {clocks}")
    missing = [flop for flop in flops if on_chain[flop] == 0]
    twice = [flop for flop in flops if on_chain[flop] > 1]
    report.check("scan.coverage", not missing and not twice, f"{len(missing)} scan flops on no chain, {len(twice)} on two")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", help="settings files, each over the one before")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="standard")
    parser.add_argument("--pin-list", help="released pin list whose pixel and score pin heights the layout keeps")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings or ["flow/settings.tcl"])
        platform = settings["platform_dir"]
        lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs.append(f"{platform}/lef/{MACRO}.lef")
        macros = read_lef_macros(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        height = min(macro["height"] for macro in macros.values() if macro["class"] == "CORE")
        floorplan["row_height"] = placed["row_height"] = height
        halo = float(settings["macro_halo"])

        check_settings(report, settings, args.outline)
        check_floorplan_def(report, floorplan, macros, args.outline)
        srams = check_macros(report, placed, macros, halo, args.outline)
        check_pins(report, placed, args.pin_list)
        check_units(report, placed, srams, macros, args.outline)
        check_scan(report, placed, macros)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL check_floorplan: {error}")
        report.failed += 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())

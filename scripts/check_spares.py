#!/usr/bin/env python3
"""Hold the routed layout's spare cells and revision tie cells to the layout flow's settings."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, Report, read_def, read_lef_macros, read_settings  # noqa: E402
from check_layout import LEF_FILES, connectivity  # noqa: E402

MIN_FLOPS = {"clk": 4, "aclk": 2}
REVISION_BITS = 8
REVISION_REACH_UM = 5.0              # gap between the pair and the gate that reads the bit, edge to edge
TOLERANCE_UM = 0.0005
MAX_DEPTH = 64
SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z0-9]+)$")
CSV_COLUMNS = ["instance", "master", "region", "group", "x_um", "y_um"]
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")


# SETTINGS

def spare_settings(path, settings):
    with open(path) as handle:
        text = handle.read()
    for key in ("spare_groups", "spare_gate_masters", "spare_tie_master", "spare_flop_master", "spare_flops",
                "lane_count"):
        if key not in settings:
            raise CheckError(f"{path}: no setting {key}")

    # Unit regions, from the nested list that read_settings leaves whole
    units = re.search(r"^set unit_prefixes \{(.*?)^\}", text, re.M | re.S)
    if not units:
        raise CheckError(f"{path}: no setting unit_prefixes")
    regions = re.findall(r"^\s*(\w+)\s+\{", units.group(1), re.M)
    regions[1:1] = [f"lane{lane}" for lane in range(int(settings["lane_count"]))]

    flops = settings["spare_flops"].split()
    if len(flops) % 2:
        raise CheckError(f"{path}: spare_flops is not a list of region and clock pairs")
    return {
        "groups": int(settings["spare_groups"]),
        "gates": {kind_of(master): master for master in settings["spare_gate_masters"].split()},
        "tie": settings["spare_tie_master"],
        "flop": settings["spare_flop_master"],
        "flops": Counter(zip(flops[0::2], flops[1::2])),
        "regions": regions,
    }


def kind_of(master):
    match = re.match(r"^([A-Z0-9]+)x", master)
    if not match:
        raise CheckError(f"cannot name the kind of spare master {master}")
    return match.group(1).lower()


# INPUTS

def read_spare_list(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != CSV_COLUMNS:
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {CSV_COLUMNS}")
        spares = {}
        for line, row in enumerate(reader, start=2):
            match = SPARE_NAME.match(row["instance"] or "")
            if not match or match.group(1) != row["region"] or match.group(2) != row["group"]:
                raise CheckError(f"{path}:{line}: {row['instance']} does not match its region and group")
            try:
                x, y = float(row["x_um"]), float(row["y_um"])
            except ValueError:
                raise CheckError(f"{path}:{line}: cannot read the location of {row['instance']}")
            spares[row["instance"]] = {"master": row["master"], "region": row["region"], "group": int(row["group"]),
                                       "kind": match.group(3), "x": x, "y": y}
    if not spares:
        raise CheckError(f"{path}: no spare cells listed")
    return spares


def read_change_list(path):
    """Spares that a fix in metal took, and the net that the change list puts on each pin it names."""
    used, pins = set(), {}
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    for line, row in enumerate(reader, start=2):
        if row.get("action") == "use":
            used.add(row["instance"])
        elif row.get("action") == "connect":
            pins[(row["instance"], row["pin"])] = row["new_net"] or None
        elif row.get("action") == "rename":
            continue
        else:
            raise CheckError(f"{path}:{line}: unknown action {row.get('action')}")
    if not used:
        raise CheckError(f"{path}: no spare taken")
    return used, pins


def row_orients(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    orients = {}
    for y, orient in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+) ", text, re.M):
        orients[round(int(y) / scale, 3)] = orient
    return orients


class Layout:
    def __init__(self, design, macros):
        self.design = design
        self.components = design["components"]
        self.macros = macros
        self.drivers, self.sinks = connectivity(design, macros)
        self.net_of = {}
        for net, terminals in design["nets"].items():
            for terminal in terminals:
                self.net_of[terminal] = net

    def master(self, inst):
        return self.components[inst]["master"]

    def box(self, inst):
        component = self.components[inst]
        master = self.macros[component["master"]]
        return component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"]

    def area(self, inst):
        master = self.macros[self.master(inst)]
        return master["width"] * master["height"]

    def pins(self, inst, direction):
        return [pin for pin, kind in self.macros[self.master(inst)]["pins"].items() if kind == direction]

    def loads(self, inst, pin):
        net = self.net_of.get((inst, pin))
        return net, self.sinks.get(net, []) if net else []

    def source(self, inst, pin, allowed):
        """Follow an input back through cells whose master matches allowed; returns the driver, cells and inverters."""
        cells = inversions = 0
        for _ in range(MAX_DEPTH):
            net = self.net_of.get((inst, pin))
            if net is None or net not in self.drivers:
                return None, cells, inversions
            inst, pin = self.drivers[net]
            if inst == "PIN" or not allowed.match(self.master(inst)):
                return (inst, pin), cells, inversions
            cells += 1
            inversions += bool(INVERTER.match(self.master(inst)))
            pin = "A"
        raise CheckError(f"more than {MAX_DEPTH} cells behind {inst} {pin}")

    def destinations(self, inst, pin):
        """Sinks of an output, followed forward through buffers and inverters."""
        found = []
        pending = [(inst, pin)]
        for _ in range(MAX_DEPTH):
            if not pending:
                return found
            following = []
            for driver in pending:
                net = self.net_of.get(driver)
                for sink in self.sinks.get(net, []) if net else []:
                    inst = sink[0]
                    if inst != "PIN" and (BUFFER.match(self.master(inst)) or INVERTER.match(self.master(inst))):
                        following.append((inst, "Y"))
                    else:
                        found.append(sink)
            pending = following
        raise CheckError(f"more than {MAX_DEPTH} buffers in a row behind {inst} {pin}")


def gap(a, b):
    return max(0.0, a[0] - b[2], b[0] - a[2]) + max(0.0, a[1] - b[3], b[1] - a[3])


def listed(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "") or "none"


# SPARE CELLS

# The list gives no orientation, so each spare must have its row's, as the flow places it.
def check_placement(report, layout, spares, orients):
    missing, wrong_master, moved, unfixed, turned = [], [], [], [], []
    for name, spare in spares.items():
        component = layout.components.get(name)
        if component is None:
            missing.append(name)
            continue
        if component["master"] != spare["master"]:
            wrong_master.append(name)
        if component["x"] is None or abs(component["x"] - spare["x"]) > TOLERANCE_UM \
                or abs(component["y"] - spare["y"]) > TOLERANCE_UM:
            moved.append(name)
        if component["status"] != "FIXED":
            unfixed.append(name)
        if component["orient"] != orients.get(round(spare["y"], 3)):
            turned.append(name)
    report.check("spares.placement", not (missing or wrong_master or moved or unfixed or turned),
                 f"{len(spares)} listed; missing: {listed(missing)}; other master: {listed(wrong_master)}; "
                 f"moved: {listed(moved)}; not FIXED: {listed(unfixed)}; "
                 f"not in the row's orientation: {listed(turned)}")

    extra = [name for name in layout.components if name.startswith("spare_") and name not in spares]
    report.check("spares.unlisted", not extra, f"spare cells not in the list: {listed(extra)}")


def spare_groups(layout):
    groups = defaultdict(dict)
    for name in layout.components:
        match = SPARE_NAME.match(name)
        if match:
            groups[(match.group(1), int(match.group(2)))][match.group(3)] = name
    return groups


def check_groups(report, layout, groups, wanted):
    kinds = sorted(list(wanted["gates"]) + ["tie"])
    faults = []
    for (region, index), cells in sorted(groups.items()):
        group = f"{region}_{index}"
        masters = dict(wanted["gates"], tie=wanted["tie"], flop=wanted["flop"])
        if sorted(kind for kind in cells if kind != "flop") != kinds:
            faults.append(f"{group} has {sorted(cells)}")
        faults += [f"{cells[kind]} is a {layout.master(cells[kind])}" for kind in cells
                   if layout.master(cells[kind]) != masters.get(kind)]

        boxes = sorted(layout.box(inst) for inst in cells.values())
        abutting = all(abs(left[2] - right[0]) <= TOLERANCE_UM for left, right in zip(boxes, boxes[1:]))
        if len({round(box[1], 3) for box in boxes}) != 1 or not abutting:
            faults.append(f"{group} is not one row of abutting cells")
    report.check("spares.groups", len(groups) == wanted["groups"] and not faults,
                 f"{len(groups)} groups (settings {wanted['groups']}), each a tie cell and "
                 f"{len(wanted['gates'])} gates in one row; faults: {listed(faults, 3)}")

    by_region = Counter(region for region, _ in groups)
    empty = [region for region in wanted["regions"] if by_region[region] == 0]
    unknown = [region for region in by_region if region not in wanted["regions"]]
    report.check("spares.regions", not empty and not unknown,
                 f"{len(wanted['regions'])} unit regions, without a group: {listed(empty)}; "
                 f"groups in no unit region: {listed(unknown)}")


def check_used(report, layout, spares, used, pins):
    """Each spare that the change list takes is a spare, and each pin that it names is on the listed net."""
    unknown = sorted(inst for inst in used if inst not in spares)
    wrong = [f"{inst} {pin} on {layout.net_of.get((inst, pin))}, listed {net}" for (inst, pin), net in sorted(pins.items())
             if layout.net_of.get((inst, pin)) != net]
    report.check("spares.changes", not unknown and not wrong,
                 f"{len(used)} spares taken, {len(pins)} pins listed; not spares: {listed(unknown)}; "
                 f"pins off their listed net: {listed(wrong, 3)}")


def check_gates(report, layout, groups, wanted, used=frozenset()):
    open_inputs, foreign, loaded, stray = [], [], [], []
    gates = 0
    for (region, index), cells in sorted(groups.items()):
        tie = cells.get("tie")
        tie_net = layout.net_of.get((tie, "L")) if tie else None
        members = set(cells.values())
        if tie_net is None:
            open_inputs.append(f"spare_{region}_{index}_tie")
        else:
            stray += [f"{inst} {pin}" for inst, pin in layout.sinks.get(tie_net, []) if inst not in members or
                      (inst in used and (inst, pin) not in layout.kept_tie_pins)]
        for kind, inst in cells.items():
            if kind not in wanted["gates"] or inst in used:
                continue
            gates += 1
            for pin in layout.pins(inst, "INPUT"):
                net = layout.net_of.get((inst, pin))
                if net is None:
                    open_inputs.append(f"{inst} {pin}")
                elif net != tie_net:
                    foreign.append(f"{inst} {pin} on {net}")
            for pin in layout.pins(inst, "OUTPUT"):
                _, sinks = layout.loads(inst, pin)
                loaded += [f"{inst} {pin} to {sink} {sink_pin}" for sink, sink_pin in sinks]
    report.check("spares.gate_inputs", gates and not (open_inputs or foreign or stray),
                 f"{gates} unused gates; inputs open: {listed(open_inputs, 2)}; inputs off the group's tie net: "
                 f"{listed(foreign, 2)}; tie nets loading other cells: {listed(stray, 2)}")
    report.check("spares.gate_outputs", gates and not loaded,
                 f"{gates} unused gates; outputs connected: {listed(loaded, 2)}")


def check_flops(report, layout, groups, wanted, used=frozenset()):
    traced = Counter()
    for (region, index), cells in sorted(groups.items()):
        flop = cells.get("flop")
        if flop is None:
            continue
        faults = []
        tie_net = layout.net_of.get((cells["tie"], "L")) if "tie" in cells else None
        data_net = layout.net_of.get((flop, "D"))
        if flop in used:
            if data_net is None or data_net == tie_net:
                faults.append(f"taken by the change list, but D on {data_net}")
        elif data_net is None or data_net != tie_net:
            faults.append(f"D on {data_net}, not on the group's tie net")

        clock, buffers, inversions = layout.source(flop, "CLK", re.compile(f"{BUFFER.pattern}|{INVERTER.pattern}"))
        if clock and clock[0] == "PIN" and inversions % 2 == 0:
            traced[(region, clock[1])] += 1
            clock_text = f"CLK from {clock[1]} through {buffers} cells"
        else:
            gated = clock and clock[0] != "PIN" and CLOCK_GATE.match(layout.master(clock[0]))
            gate = " (a clock gate)" if gated else ""
            faults.append(f"CLK from {clock}{gate} with {inversions} inversions")
            clock_text = "CLK not from a clock port"

        enable, buffers, _ = layout.source(flop, "SE", BUFFER)
        if enable != ("PIN", "scan_en"):
            faults.append(f"SE from {enable}")

        # A flop that a fix took also drives its logic, and still the next flop of its chain.
        ends = layout.destinations(flop, "QN")
        if flop in used:
            ends = [end for end in ends if end[0] == "PIN" or end[1] == "SI"]
        chained = len(ends) == 1 and (
            (ends[0][0] == "PIN" and re.fullmatch(r"scan_out\[\d+\]", ends[0][1]))
            or (ends[0][0] != "PIN" and ends[0][1] == "SI" and SCAN_FLOP.match(layout.master(ends[0][0]))))
        if not chained:
            faults.append(f"QN drives {listed([f'{inst} {pin}' for inst, pin in ends], 2)}")
        chain_text = f"QN to {ends[0][0]} {ends[0][1]}" if chained else "QN off the chains"
        data_text = f"D on {data_net} (taken)" if flop in used else "D tied low"
        report.check(f"spares.flop.{flop}", not faults,
                     "; ".join(faults) if faults else f"{data_text}, {clock_text}, SE from scan_en, {chain_text}")

    wanted_flops = wanted["flops"]
    by_clock = Counter()
    for (_, clock), count in traced.items():
        by_clock[clock] += count
    short = [f"{clock} {by_clock[clock]} of {least}" for clock, least in MIN_FLOPS.items() if by_clock[clock] < least]
    report.check("spares.flop_count", traced == wanted_flops and not short,
                 f"{sum(traced.values())} flops clocked as settings ask ({sum(wanted_flops.values())}): "
                 + ", ".join(f"{region} {clock} {count}" for (region, clock), count in sorted(traced.items()))
                 + (f"; below the minimum: {', '.join(short)}" if short else ""))


# REVISION TIE CELLS

def check_revision(report, layout):
    for bit in range(REVISION_BITS):
        high = f"u_regport.u_revision.g_bit[{bit}].u_high"
        low = f"u_regport.u_revision.g_bit[{bit}].u_low"
        present = [name for name in (high, low) if name in layout.components]
        if len(present) != 2:
            report.check(f"revision.bit{bit}", False, f"tie cells found: {present}")
            continue
        faults = []
        if not TIE_HIGH.match(layout.master(high)) or not TIE_LOW.match(layout.master(low)):
            faults.append(f"masters {layout.master(high)} and {layout.master(low)}")
        unfixed = [name for name in (high, low) if layout.components[name]["status"] != "FIXED"]
        if unfixed:
            faults.append(f"{listed(unfixed)} not FIXED")

        loaded = [(side, layout.loads(name, pin)[1]) for side, name, pin in (("high", high, "H"), ("low", low, "L"))
                  if layout.loads(name, pin)[1]]
        readers = [inst for _, sinks in loaded for inst, _ in sinks if inst != "PIN"]
        if len(loaded) != 1 or not readers:
            faults.append(f"{len(loaded)} of the pair loaded, {len(readers)} gates read the bit")

        boxes = sorted([layout.box(high), layout.box(low)])
        same_row = abs(boxes[0][1] - boxes[1][1]) <= TOLERANCE_UM
        abutting = same_row and abs(boxes[0][2] - boxes[1][0]) <= TOLERANCE_UM
        if not abutting:
            faults.append(f"pair apart, at ({boxes[0][0]:.3f}, {boxes[0][1]:.3f}) and "
                          f"({boxes[1][0]:.3f}, {boxes[1][1]:.3f})")
        pair = (boxes[0][0], min(boxes[0][1], boxes[1][1]), boxes[1][2], max(boxes[0][3], boxes[1][3]))
        distance = max((gap(pair, layout.box(reader)) for reader in readers), default=0.0)
        if distance > REVISION_REACH_UM:
            faults.append(f"{distance:.2f} um from the gate that reads it (limit {REVISION_REACH_UM})")
        report.check(f"revision.bit{bit}", not faults,
                     "; ".join(faults) if faults else
                     f"{loaded[0][0]} cell loaded, pair at ({pair[0]:.3f}, {pair[1]:.3f}), {distance:.2f} um from "
                     f"{listed(readers)}")


# TABLE

def region_table(layout, groups, regions, used=frozenset()):
    rows = [f"{'Region':<8} {'Groups':>6} {'Gates':>5} {'Flops':>5} {'Taken':>5} {'Area um2':>8}  Group positions (um)"]
    totals = Counter()
    order = regions + sorted({region for region, _ in groups} - set(regions))
    for region in order:
        members = sorted((index, cells) for (name, index), cells in groups.items() if name == region)
        cells = [inst for _, group in members for inst in group.values()]
        flops = sum("flop" in group for _, group in members)
        gates = sum(kind not in ("tie", "flop") for _, group in members for kind in group)
        area = sum(layout.area(inst) for inst in cells)
        taken = sum(inst in used for inst in cells)
        positions = []
        for _, group in members:
            left = min(layout.box(inst) for inst in group.values())
            positions.append(f"({left[0]:.1f}, {left[1]:.1f})")
        rows.append(f"{region:<8} {len(members):>6} {gates:>5} {flops:>5} {taken:>5} {area:>8.2f}  {' '.join(positions)}")
        totals.update(groups=len(members), gates=gates, flops=flops, taken=taken)
        totals["area"] += area
    rows.append(f"{'total':<8} {totals['groups']:>6} {totals['gates']:>5} {totals['flops']:>5} {totals['taken']:>5} "
                f"{totals['area']:>8.2f}")
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--routed", required=True, help="DEF of the placed or routed layout")
    parser.add_argument("--spares", required=True, help="spare cell list of the layout flow (csv)")
    parser.add_argument("--changes", help="change list of a fix in metal: the spares it took and their pins (csv)")
    parser.add_argument("--report", help="file for the table of spares by region")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        wanted = spare_settings(args.settings, settings)
        macros = read_lef_macros([os.path.join(settings["platform_dir"], path) for path in LEF_FILES])
        spares = read_spare_list(args.spares)
        design = read_def(args.routed)
        missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if missing:
            raise CheckError(f"no LEF for {missing[:5]}")
        layout = Layout(design, macros)
        groups = spare_groups(layout)
        used, pins = read_change_list(args.changes) if args.changes else (set(), {})
        # Inputs of a taken gate that the change list leaves on the tie net, such as an XOR's B held low
        layout.kept_tie_pins = {(inst, pin) for inst in used for pin in layout.pins(inst, "INPUT")
                                if (inst, pin) not in pins}

        check_placement(report, layout, spares, row_orients(args.routed))
        check_groups(report, layout, groups, wanted)
        if args.changes:
            check_used(report, layout, spares, used, pins)
        check_gates(report, layout, groups, wanted, used)
        check_flops(report, layout, groups, wanted, used)
        check_revision(report, layout)

        table = region_table(layout, groups, wanted["regions"], used)
        print(table, end="")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(table)
    except (CheckError, OSError, ValueError, KeyError) as error:
        report.check("spares.read", False, str(error))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold the hand-off views to the routed layout and to each other."""

import argparse
import hashlib
import os
import re
import sys

CELL = "knn_scorer"
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}   # volts, degrees C of the kit's libraries
SLOW_TO_FAST = ("SS", "TT", "FF")
REFERENCE_SLEW_PS = 20.0
REFERENCE_LOAD_FF = 5.0                    # the output load of the constraints
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
READBACK_LIMIT_PS = 0.05

# Files and check names of each mode, and the case analysis on scan ports that its constraints hold. The functional
# ones keep their names without the mode.
MODES = {
    "func": {"library": "knn_scorer_{corner}", "sdc": "knn_scorer.sdc", "checks": "",
             "cases": {"scan_en": "0", "scan_in[*]": "0"}},
    "shift": {"library": "knn_scorer_shift_{corner}", "sdc": "knn_scorer_shift.sdc", "checks": ".shift",
              "cases": {}},
}

# Clocks of the scan ports' setup and hold arcs in the shift models. Chains 0 to 6 and the lanes' clock gates are
# on clk, chain 7 and the register port's gates on aclk, and scan_en reaches them all.
SCAN_ARCS = {"scan_en": ("clk", "aclk"), **{f"scan_in[{bit}]": ("clk",) for bit in range(7)}, "scan_in[7]": ("aclk",)}
CHECK_TYPES = ("setup_rising", "hold_rising")

# The scan port timing logs: each begins with the digests of the views that it timed, and has a setup and a hold
# row for each port.
SCAN_PORT_CORNERS = ("SS", "FF")
SCAN_PORT_INPUTS = ("knn_scorer.v", "knn_scorer.spef", "knn_scorer_shift.sdc")
SCAN_PORTS = tuple(f"scan_in[{bit}]" for bit in range(8)) + tuple(f"scan_out[{bit}]" for bit in range(8)) + (
    "scan_en",)
FILES = ("knn_scorer.lef", "knn_scorer.v", "knn_scorer.spef", "knn_scorer.gds") + tuple(
    name for mode in MODES.values()
    for name in [mode["sdc"]] + [mode["library"].format(corner=corner) + ".lib" for corner in CORNERS])


class CheckError(Exception):
    pass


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


def differences(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    return missing, extra, turned


def describe(missing, extra, turned):
    return f"missing {missing[:4]}, extra {extra[:4]}, other direction {turned[:4]}"


# NETLIST AND DEF

def read_ports(path):
    """Port bits of the top module and their directions."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"^module {CELL}\s*\(([^;]*)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise CheckError(f"{path}: no module {CELL}")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                header.group(2), re.M):
        if msb == "":
            ports[name] = direction
            continue
        low, high = sorted((int(msb), int(lsb)))
        for bit in range(low, high + 1):
            ports[f"{name}[{bit}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if declared != set(names):
        raise CheckError(f"{path}: port list and declarations differ: {sorted(declared ^ set(names))[:4]}")
    return ports


def read_def_pins(path):
    """Signal pins of the DEF and their directions."""
    pins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                return pins
            if not inside or not line.startswith("    - "):
                continue
            match = re.match(r"    - (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", line)
            if not match:
                raise CheckError(f"{path}: unparsed pin line '{line.strip()[:60]}'")
            name, direction, use = match.groups()
            if use not in ("POWER", "GROUND"):
                pins[name] = direction.lower()
    raise CheckError(f"{path}: no PINS section")


def read_die(path):
    """Die width and height in um, from the DEF's header."""
    units = die = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
            if line.startswith(("COMPONENTS", "PINS")):
                break
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


# LEF

def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
    if not size or not kind:
        raise CheckError(f"{path}: no SIZE or CLASS")
    pins, power = {}, {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        if not re.search(r"^\s*LAYER \S+ ;\s*$\s*RECT", pin_body, re.M):
            raise CheckError(f"{path}: pin {pin} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            power[pin] = use.group(1)
        elif direction:
            pins[pin] = direction.group(1).lower()
        else:
            raise CheckError(f"{path}: pin {pin} has no direction")
    return {"name": name, "class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "power": power}


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'\s*(?:(\})\s*;?|([A-Za-z_][\w.]*)\s*(?:\(((?:"[^"]*"|[^")])*)\))?\s*'
                   r'(?::\s*("[^"]*"|[^;{}\n]*?)\s*)?([;{]))')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", "", text)
    stack = []
    root = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: unparsed text at offset {position}: '{text[position:position + 60].strip()}'")
        position = match.end()
        close, name, args, value, terminator = match.groups()
        if close:
            if not stack:
                raise CheckError(f"{path}: unmatched closing brace at offset {match.start()}")
            group = stack.pop()
            if not stack:
                root = group
            continue
        if not stack and root is not None:
            raise CheckError(f"{path}: text after the library group")
        arguments = [item.strip().strip('"') for item in args.split(",")] if args is not None else []
        if terminator == "{":
            group = Group(name, arguments)
            if stack:
                stack[-1].children.append(group)
            stack.append(group)
        elif not stack:
            raise CheckError(f"{path}: '{name}' outside the library group")
        elif value is not None:
            stack[-1].attributes[name] = value.strip('"')
        else:
            stack[-1].complex.setdefault(name, []).append(arguments)
    if stack or root is None or root.kind != "library":
        raise CheckError(f"{path}: the library group is not closed")
    return root


def numbers(arguments):
    return [float(value) for item in arguments for value in item.split(",") if value.strip()]


def lookup(table, templates, point):
    """Bilinear value of a table at point, a dict from template variable to value, extrapolated at the edges."""
    template = templates.get(table.args[0] if table.args else "scalar")
    variables = template["variables"] if template else []
    values = numbers(table.complex.get("values", [[]])[0])
    if not variables:
        return values[0]
    axes = []
    for number, variable in enumerate(variables, 1):
        index = table.complex.get(f"index_{number}", [template.get(f"index_{number}")])[0]
        if index is None:
            raise CheckError(f"table {table.kind} has no index_{number}")
        axes.append((numbers(index), point[variable]))

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for item in axis if item <= value) - 1))
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])
    if len(axes) == 1:
        low, high, share = bracket(*axes[0])
        return values[low] + share * (values[high] - values[low])
    (row_axis, row_value), (column_axis, column_value) = axes
    width = len(column_axis)
    row_low, row_high, row_share = bracket(row_axis, row_value)
    column_low, column_high, column_share = bracket(column_axis, column_value)

    def at(row, column):
        return values[row * width + column]
    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def read_model(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError(f"{path}: units other than ps and fF")
    templates = {}
    for template in library.find("lu_table_template"):
        entry = {"variables": [template.attributes[key] for key in ("variable_1", "variable_2")
                               if key in template.attributes]}
        for number in (1, 2):
            if f"index_{number}" in template.complex:
                entry[f"index_{number}"] = template.complex[f"index_{number}"][0]
        templates[template.args[0]] = entry
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0].children:
        bits = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        if group.kind == "bus" and not bits:
            raise CheckError(f"{path}: bus {group.args[0]} has no bit pins")
        for pin in bits:
            if "direction" not in pin.attributes:
                raise CheckError(f"{path}: pin {pin.args[0]} has no direction")
            pins[pin.args[0]] = pin
    conditions = {group.args[0]: group.attributes for group in library.find("operating_conditions")}
    return {"library": library, "cell": cells[0].args[0], "templates": templates, "pins": pins,
            "conditions": conditions}


def reference_point():
    return {"input_net_transition": REFERENCE_SLEW_PS, "related_pin_transition": REFERENCE_SLEW_PS,
            "constrained_pin_transition": REFERENCE_SLEW_PS, "total_output_net_capacitance": REFERENCE_LOAD_FF}


def arcs(model, pin_name, timing_type, late=True):
    """Tables of the pin's arcs of one type; late arcs carry no sdf_cond, early ones do."""
    pin = model["pins"].get(pin_name)
    if pin is None:
        return []
    found = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if timing_type in ("rising_edge", "falling_edge") and ("sdf_cond" in timing.attributes) == late:
            continue
        found.append(timing)
    return found


def worst(model, pin_name, timing_type, table_kinds):
    values = [lookup(table, model["templates"], reference_point())
              for timing in arcs(model, pin_name, timing_type) for kind in table_kinds
              for table in timing.find(kind)]
    return max(values) if values else None


def bus_worst(model, prefix, timing_type, table_kinds):
    values = [worst(model, name, timing_type, table_kinds) for name in model["pins"]
              if re.fullmatch(rf"{prefix}\[\d+\]", name)]
    values = [value for value in values if value is not None]
    return max(values) if values else None


def clock_to_output(model):
    """Late clock-to-output delay of every output with an arc, at the reference point."""
    delays = {}
    for name, pin in model["pins"].items():
        if pin.attributes["direction"] == "output":
            delay = worst(model, name, "rising_edge", ("cell_rise", "cell_fall"))
            if delay is not None:
                delays[name] = delay
    return delays


# CHECKS

def check_corner(report, mode, corner, model):
    voltage, temperature = CORNERS[corner]
    expected = MODES[mode]["library"].format(corner=corner)
    label = f"lib{MODES[mode]['checks']}.{corner}"
    library = model["library"]
    name = library.args[0] if library.args else ""
    default = library.attributes.get("default_operating_conditions")
    conditions = model["conditions"].get(default, {})
    figures = {
        "voltage": conditions.get("voltage"), "temperature": conditions.get("temperature"),
        "nom_voltage": library.attributes.get("nom_voltage"),
        "nom_temperature": library.attributes.get("nom_temperature"),
    }

    def near(value, target):
        try:
            return abs(float(value) - target) < 1e-3
        except (TypeError, ValueError):
            return False
    ok = (name == expected and model["cell"] == CELL and default in model["conditions"]
          and near(figures["voltage"], voltage) and near(figures["nom_voltage"], voltage)
          and near(figures["temperature"], temperature) and near(figures["nom_temperature"], temperature))
    report.check(f"{label}.corner", ok,
                 f"library {name}, cell {model['cell']}, conditions {default} at {figures['voltage']} V and "
                 f"{figures['temperature']} C, nominal {figures['nom_voltage']} V and {figures['nom_temperature']} C "
                 f"(expected {expected} at {voltage} V and {temperature:g} C)")

    # The arcs come out nearly the same in both modes, because the scan flops' checks at D and SI hold whatever
    # scan_en is. The mode is therefore read from the comment that the views script writes.
    comment = library.attributes.get("comment")
    report.check(f"{label}.mode", comment == f"mode {mode}", f"comment '{comment}' (expected 'mode {mode}')")


def check_scan_arcs(report, mode, corner, model):
    """Shift models time scan_en and scan_in against their clocks; functional models have no arc at them, since
    their constraints hold both."""
    label = f"lib{MODES[mode]['checks']}.{corner}.scan_arcs"
    found = {}
    for name in SCAN_ARCS:
        pin = model["pins"].get(name)
        if pin is None:
            raise CheckError(f"{label}: no pin {name}")
        for timing in pin.find("timing"):
            tables = [table for kind in ("rise_constraint", "fall_constraint") for table in timing.find(kind)]
            found.setdefault(name, set()).add((timing.attributes.get("related_pin"),
                                               timing.attributes.get("timing_type"), bool(tables)))
    if mode == "func":
        extra = {name: sorted(f"{kind} to {clock}" for clock, kind, _ in arcs) for name, arcs in found.items()}
        report.check(label, not found, f"{len(found)} scan ports with arcs {dict(list(extra.items())[:3])} (expected "
                     "none, scan_en and scan_in are held)")
        return
    missing = [f"{name} {kind} to {clock}" for name, clocks in SCAN_ARCS.items() for clock in clocks
               for kind in CHECK_TYPES if (clock, kind, True) not in found.get(name, set())]
    extra = [f"{name} {kind} to {clock}" for name, arcs in found.items() for clock, kind, _ in arcs
             if clock not in SCAN_ARCS[name] or kind not in CHECK_TYPES]
    report.check(label, not missing and not extra,
                 f"setup and hold of scan_en to {' and '.join(SCAN_ARCS['scan_en'])} and of scan_in to its chain's "
                 f"clock: missing {missing[:4]}, unexpected {extra[:4]}")


def check_scan_ports(report, views):
    """Every scan port has a timed setup and hold path in OpenSTA with the integrator's shift constraints, in logs
    of the views beside them."""
    digests = {}
    for name in SCAN_PORT_INPUTS:
        with open(os.path.join(views, name), "rb") as handle:
            digests[name] = hashlib.sha256(handle.read()).hexdigest()
    for corner in SCAN_PORT_CORNERS:
        label = f"sdc.shift.scan_ports.{corner}"
        path = os.path.join(views, "run", f"scan_ports_{corner}.log")
        if not os.path.isfile(path):
            report.check(label, False, f"no log {path}")
            continue
        with open(path) as handle:
            text = handle.read()
        logged = dict((name, digest) for digest, name in re.findall(r"^([0-9a-f]{64})  (\S+)$", text, re.M))
        stale = [name for name in SCAN_PORT_INPUTS if logged.get(name) != digests[name]]
        rows = re.findall(r"^Scan port (\S+)\s+(setup|hold)\s+(timed|unconstrained|no path)\s+(\S+) ps", text, re.M)
        states = {(name, kind): (state, value) for name, kind, state, value in rows}
        untimed = [f"{name} {kind}" for name in SCAN_PORTS for kind in ("setup", "hold")
                   if states.get((name, kind), ("missing",))[0] != "timed"]
        verdict = re.search(rf"^(PASS|FAIL) scan_ports\.{corner}: .*$", text, re.M)
        timed = [float(value) for (name, kind), (state, value) in states.items() if state == "timed"]
        worst = {kind: min((float(value) for (name, check), (state, value) in states.items()
                            if check == kind and state == "timed"), default=float("nan")) for kind in ("setup", "hold")}
        report.check(label, not stale and not untimed and len(rows) == 2 * len(SCAN_PORTS) and verdict is not None
                     and verdict.group(1) == "PASS",
                     f"{len(timed)} of {2 * len(SCAN_PORTS)} setup and hold paths timed, worst setup "
                     f"{worst['setup']:.1f} ps, worst hold {worst['hold']:.1f} ps; untimed {untimed[:6]}"
                     + (f", log not of these views: {stale}" if stale else "")
                     + ("" if verdict else ", no verdict line"))


def check_constraints(report, views, mode):
    label = f"sdc{MODES[mode]['checks']}"
    with open(os.path.join(views, MODES[mode]["sdc"])) as handle:
        constraints = handle.read()
    leftovers = re.findall(r"^[^#\n]*(?:at_mean_arrival|mean_clock_arrival|/opt/signoff)[^\n]*", constraints, re.M)
    references = len(re.findall(r"-reference_pin \[get_pins", constraints))
    propagated = re.search(r"^set_propagated_clock", constraints, re.M) is not None
    report.check(f"{label}.resolved", not leftovers and (propagated or not references),
                 f"{references} reference pins named, {len(leftovers)} lines that need the helper "
                 f"{[line[:60] for line in leftovers[:2]]}")

    # Case analysis on the scan ports, and on any SE pin, which once stood in for scan_en
    held = {}
    for value, target in re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_(?:ports|pins)\s+(.*?)\]\s*$", constraints,
                                    re.M):
        for name in target.strip("{} ").split():
            if name.startswith("scan_") or name.endswith("/SE"):
                held.setdefault(name, []).append(value)
    held = {name: values[0] if len(values) == 1 else values for name, values in held.items()}
    expected = MODES[mode]["cases"]
    report.check(f"{label}.mode", held == expected, f"scan ports held {held} (expected {expected})")

    # The views script reads the copy back as a mode of its own and logs its slack beside the committed
    # constraints' at each corner.
    log = os.path.join(views, "run", f"{mode}_abstract.log")
    with open(log) as handle:
        lines = re.findall(rf"^Views: {mode} (\w+) setup and hold slack (\S+) and (\S+) ps, from the copy (\S+) and "
                           rf"(\S+) ps$", handle.read(), re.M)
    slacks = {corner: [float(value) for value in figures] for corner, *figures in lines}
    apart = {corner: max(abs(setup - copy_setup), abs(hold - copy_hold))
             for corner, (setup, hold, copy_setup, copy_hold) in slacks.items()}
    report.check(f"{label}.readback", sorted(slacks) == sorted(CORNERS) and len(lines) == len(CORNERS)
                 and all(gap <= READBACK_LIMIT_PS for gap in apart.values()),
                 f"{len(lines)} corners read back {sorted(slacks)}, largest difference "
                 f"{max(apart.values(), default=float('nan')):.2f} ps (limit {READBACK_LIMIT_PS} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout")
    args = parser.parse_args()

    report = Report()
    try:
        empty = [name for name in FILES if not os.path.isfile(os.path.join(args.views, name))
                 or os.path.getsize(os.path.join(args.views, name)) == 0]
        report.check("views.files", not empty, f"{len(FILES) - len(empty)} of {len(FILES)} present, missing or "
                     f"empty: {empty}")
        ports = read_ports(os.path.join(args.views, "knn_scorer.v"))
        width, height = read_die(args.routed)
        routed_pins = read_def_pins(args.routed)
        lef = read_lef(os.path.join(args.views, "knn_scorer.lef"))
        models = {(mode, corner): read_model(os.path.join(args.views, f"{names['library'].format(corner=corner)}.lib"))
                  for mode, names in MODES.items() for corner in CORNERS}

        # LEF
        report.check("lef.macro", lef["name"] == CELL and lef["class"] == "BLOCK",
                     f"macro {lef['name']} of class {lef['class']}")
        lef_width, lef_height = lef["size"]
        report.check("lef.size", abs(lef_width - width) < 0.0005 and abs(lef_height - height) < 0.0005,
                     f"{lef_width} by {lef_height} um, die {width} by {height} um")
        found = differences(ports, lef["pins"])
        report.check("lef.pins", not any(found) and lef["power"] == POWER_PINS,
                     f"{len(lef['pins'])} signal pins against {len(ports)} ports, {describe(*found)}, "
                     f"supply pins {lef['power']}")
        found = differences(ports, routed_pins)
        report.check("def.pins", not any(found), f"{len(routed_pins)} signal pins in the routed layout against "
                     f"{len(ports)} ports, {describe(*found)}")

        # LIBERTY
        for (mode, corner), model in models.items():
            check_corner(report, mode, corner, model)
            directions = {name: pin.attributes["direction"] for name, pin in model["pins"].items()}
            references = {"netlist": ports, "abstract": lef["pins"], "routed layout": routed_pins}
            found = {source: differences(pins, directions) for source, pins in references.items()}
            unequal = [f"against the {source}: {describe(*items)}" for source, items in found.items() if any(items)]
            report.check(f"lib{MODES[mode]['checks']}.{corner}.pins", not unequal,
                         f"{len(directions)} pins against the {len(ports)} of the netlist, abstract and routed layout"
                         + (", " + "; ".join(unequal) if unequal else ", all equal"))

        # A view timed with the wrong corner's libraries shows in the clock-to-output delays, which must fall from
        # SS to TT to FF at every output.
        for mode, names in MODES.items():
            delays = {corner: clock_to_output(models[mode, corner]) for corner in SLOW_TO_FAST}
            outputs = sorted(set.intersection(*(set(delays[corner]) for corner in SLOW_TO_FAST)))
            unordered = [name for name in outputs
                         if not delays["SS"][name] > delays["TT"][name] > delays["FF"][name]]
            uneven = sorted(set.union(*(set(delays[corner]) for corner in SLOW_TO_FAST)) - set(outputs))
            report.check(f"lib{names['checks']}.corner_order", outputs and not unordered and not uneven,
                         f"{len(outputs)} outputs with clock arcs at every corner, {len(unordered)} not slower at SS "
                         f"than TT than FF {unordered[:3]}, {len(uneven)} with arcs at some corners only {uneven[:3]}")

        for (mode, corner), model in models.items():
            check_scan_arcs(report, mode, corner, model)

        # INTEGRATOR CONSTRAINTS
        for mode in MODES:
            check_constraints(report, args.views, mode)
        check_scan_ports(report, args.views)

        # FIGURES
        print(f"NOTE abstract: {lef_width} by {lef_height} um, {len(lef['pins'])} signal pins and "
              f"{len(lef['power'])} supply pins")
        for (mode, corner), model in models.items():
            figures = {
                "clk to score_dist": bus_worst(model, "score_dist", "rising_edge", ("cell_rise", "cell_fall")),
                "pix_data setup": bus_worst(model, "pix_data", "setup_rising", ("rise_constraint", "fall_constraint")),
                "pix_data hold": bus_worst(model, "pix_data", "hold_rising", ("rise_constraint", "fall_constraint")),
                "scan_in setup": bus_worst(model, "scan_in", "setup_rising", ("rise_constraint", "fall_constraint")),
                "scan_in hold": bus_worst(model, "scan_in", "hold_rising", ("rise_constraint", "fall_constraint")),
                "scan_en setup": worst(model, "scan_en", "setup_rising", ("rise_constraint", "fall_constraint")),
                "scan_en hold": worst(model, "scan_en", "hold_rising", ("rise_constraint", "fall_constraint")),
                "clk to scan_out": bus_worst(model, "scan_out", "rising_edge", ("cell_rise", "cell_fall")),
                "clk insertion": worst(model, "clk", "max_clock_tree_path", ("cell_rise", "cell_fall")),
            }
            text = ", ".join(f"{name} {'none' if value is None else f'{value:.1f} ps'}"
                             for name, value in figures.items())
            arc_count = sum(len(pin.find("timing")) for pin in model["pins"].values())
            print(f"NOTE {mode} {corner} at {REFERENCE_SLEW_PS:g} ps slew and {REFERENCE_LOAD_FF:g} fF, {arc_count} "
                  f"timing groups, worst bit: {text}")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        report.check("views.read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

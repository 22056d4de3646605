#!/usr/bin/env python3
"""Write the hand-off reports on stage slack, flop fanout, release margins and the scan enable tree, and hold each to
its limit."""

import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SRAM_COUNT, CheckError, read_def, read_lef_macros, read_settings  # noqa: E402
from check_layout import FLOP, LEF_FILES, MAX_DATA_FANOUT, PASS_THROUGH, connectivity, data_fanout  # noqa: E402

TOP_FLOPS = 30
WORST_PATHS = 5
ESTIMATE = "*"
ESTIMATE_NOTE = ("Figures marked * rest on the SRAM's typical-only timing view, which the constraints derate by 10%, "
                 "and are estimates.")

STAGE_TITLE = "STAGE SLACK (SS, func)"
SRAM_TITLES = {"SS": "SRAM CLOCKING (SS, func)", "FF": "SRAM CLOCKING (FF, func)"}
TOP_TITLE = "MOST LOADED FLOPS"
COPY_GROUP_TITLE = "REGISTER COPIES"
COPY_FLOP_TITLE = "COPY FLOPS"
SCAN_ENABLE_TITLES = {"SS": "SCAN ENABLE TREE (SS, shift)", "FF": "SCAN ENABLE TREE (FF, shift)"}
UNREACHED_TITLE = "SE PINS OFF THE TREE"
SCAN_ENABLE_SINKS = {"flop": "scan flops", "gate": "clock gates"}
PATH_TITLES = {("SS", "func"): "WORST SETUP PATHS (SS, func)", ("FF", "func"): "WORST HOLD PATHS (FF, func)",
               ("FF", "shift"): "WORST HOLD PATHS (FF, shift)"}


class ParseError(CheckError):
    pass


# TIMING SESSIONS

def read_session(path):
    """Records of one timing session, by kind."""
    path = Path(path)
    records = {"session": [], "pattern": [], "macros": [], "stage": [], "stage_error": [], "stage_limit": [],
               "sram": [], "paths": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in records:
            raise ParseError(f"{path}:{number}: unknown record '{line[:60]}'")
        records[fields[0]].append(fields[1:])
    if len(records["session"]) != 1:
        raise ParseError(f"{path}: no session line")
    corner, mode = records["session"][0]
    return {"path": path, "corner": corner, "mode": mode, "records": records,
            "patterns": [(stage, re.compile(pattern)) for stage, pattern in records["pattern"]],
            "macros": set(records["macros"][0]) if records["macros"] else set()}


def number(text):
    return math.nan if text in ("none", "nan") else float(text)


def signed(value, estimate=False):
    if math.isnan(value):
        return "-"
    return f"{value:+.1f}{ESTIMATE if estimate else ''}"


def plain(value, estimate=False):
    if math.isnan(value):
        return "-"
    return f"{value:.1f}{ESTIMATE if estimate else ''}"


# STAGE REPORT

def stage_section(session):
    """Lines of the stage table, the spread and what failed."""
    records = session["records"]
    problems = [f"stage table: {message}" for (message,) in records["stage_error"]]
    stages = {stage: (int(count), float(slack), endpoint) for stage, count, slack, endpoint in records["stage"]}
    missing = [stage for stage, _ in session["patterns"] if stage not in stages]
    if missing and not problems:
        problems.append(f"stage table: no figure for {', '.join(missing)}")
    lines = [f"{'Stage':<6} {'Endpoints':>9} {'Slack(ps)':>10}  Worst endpoint"]
    for stage, _ in session["patterns"]:
        if stage in stages:
            count, slack, endpoint = stages[stage]
            lines.append(f"{stage:<6} {count:9d} {slack:10.1f}  {endpoint}")
    spread = None
    balanced, limit = [], math.nan
    if records["stage_limit"]:
        limit, names = records["stage_limit"][0]
        limit, balanced = float(limit), names.split()
    elif not problems:
        problems.append("stage table: no balance limit")
    if balanced and all(stage in stages for stage in balanced):
        slacks = [stages[stage][1] for stage in balanced]
        spread = max(slacks) - min(slacks)
        lines.append(f"Spread over {', '.join(balanced)}: {spread:.1f} ps (limit {limit:.0f} ps)")
    return lines, spread, balanced, limit, stages, problems


def sram_section(session):
    """Lines of one corner's SRAM clocking table and what failed."""
    rows = session["records"]["sram"]
    problems = []
    if len(rows) != SRAM_COUNT:
        problems.append(f"SRAM table at {session['corner']}: {len(rows)} SRAMs of {SRAM_COUNT}")
    lines = [f"{'SRAM':<26} {'Clock':>7} {'Drivers':>7} {'Mean':>6} {'Offset':>7} {'Captures':>8} {'Mean':>6} "
             f"{'Offset':>7} {'Setup in':>9} {'Hold in':>8} {'Setup out':>9} {'Hold out':>8}"]
    for row in rows:
        if len(row) != 12:
            raise ParseError(f"{session['path']}: SRAM record with {len(row)} fields, not 12")
        name = row[0]
        clock, driver_mean, capture_mean = number(row[1]), number(row[2]), number(row[5])
        driver_count, driver_ports, capture_count, capture_ports = int(row[3]), int(row[4]), int(row[6]), int(row[7])
        slacks = [number(value) for value in row[8:12]]
        if not driver_count or not capture_count:
            problems.append(f"{name}: no registers found on its inputs or read data")
        if driver_ports or capture_ports:
            problems.append(f"{name}: ports reach it directly ({driver_ports} in, {capture_ports} out)")
        if any(math.isnan(value) for value in slacks):
            problems.append(f"{name}: no timed path in or out at {session['corner']}")
        lines.append(f"{name:<26} {plain(clock, True):>7} {driver_count:7d} {plain(driver_mean):>6} "
                     f"{signed(clock - driver_mean, True):>7} {capture_count:8d} {plain(capture_mean):>6} "
                     f"{signed(clock - capture_mean, True):>7} "
                     + " ".join(f"{signed(value, True):>{width}}" for value, width in zip(slacks, (9, 8, 9, 8))))
    return lines, problems


def write_stage_report(args):
    slow, fast = read_session(args.slow), read_session(args.fast)
    if (slow["corner"], slow["mode"]) != ("SS", "func") or (fast["corner"], fast["mode"]) != ("FF", "func"):
        raise CheckError("the stage report takes the SS and FF sessions of the functional mode")
    stage_lines, spread, balanced, limit, stages, problems = stage_section(slow)
    out = [
        "knn_scorer per-stage slack report",
        "",
        f"Netlist {args.netlist} with parasitics {args.spef} and constraints {args.sdc}, timed by OpenSTA with the "
        "constraints' own derates (5% on cells and wires, 10% on the SRAM).",
        "",
        STAGE_TITLE,
        "",
        "The worst setup slack of the paths that end at each pipeline stage's registers. The spread is taken over the "
        "arithmetic stages.",
        "",
        *stage_lines,
    ]
    for session in (slow, fast):
        lines, sram_problems = sram_section(session)
        problems += sram_problems
        out += [
            "",
            SRAM_TITLES[session["corner"]],
            "",
            "Arrivals (ps) lie midway between early and late. Drivers are the registers in the fan-in of the SRAM's "
            "address, enable and write inputs, captures the registers that its read data reach. Offset is the "
            "SRAM's clock arrival minus their mean. Slacks in are the worst setup and hold checks at the SRAM's "
            "inputs, slacks out those of paths that start at its clock pin.",
            ESTIMATE_NOTE,
            "",
            *lines,
        ]
    out.append("")
    if spread is not None:
        worst = min(balanced, key=lambda stage: stages[stage][1])
        best = max(balanced, key=lambda stage: stages[stage][1])
        detail = (f"spread {spread:.1f} ps over {', '.join(balanced)} (limit {limit:.0f} ps), from {worst} at "
                  f"{stages[worst][1]:.1f} ps to {best} at {stages[best][1]:.1f} ps")
        if spread > limit:
            problems.insert(0, f"spread {spread:.1f} ps is over the limit")
    else:
        detail = "no spread"
    verdict = "FAIL" if problems else "PASS"
    out.append(f"{verdict} stage balance: {detail}" + (f"; {'; '.join(problems)}" if problems else ""))
    write_report(args.out, out)


# FANOUT REPORT

# Registers that exist as several copies loaded alike, each driving a share of the loads. The lane pixel copies are
# the architecture's own; the others were added for the fanout limit. A pattern's groups give the register and the
# bit index, and the rule turns the bit index into the copy and the bit within it.
REGISTER_COPIES = [
    ("lane pixel copy", r"^g_lane\[(\d+)\]\.u_lane\.pixel_copy\[(\d+)\]", 512,
     lambda lane, bit: ("g_lane.u_lane.pixel_copy", f"lane {lane}", bit)),
    ("sorter X stage, near and far", r"^u_sorter\.candidate\[(\d+)\]", 304,
     lambda bit: ("u_sorter.candidate", "near" if bit < 152 else "far", bit % 152)),
    ("sorter first flag", r"^u_sorter\.out_first\[(\d+)\]", 5,
     lambda bit: ("u_sorter.out_first", f"copy {bit}", 0)),
    ("input segment", r"^u_input\.(segment|segment_lookup)\[(\d+)\]", 10,
     lambda name, bit: ("u_input.segment", name, bit)),
    ("input issue flag", r"^u_input\.(issuing|issuing_address)\$", 2,
     lambda name: ("u_input.issuing", name, 0)),
    ("input word select", r"^u_input\.word_select\[(\d+)\]", 64,
     lambda bit: (f"u_input.word_select[{bit // 8}]", f"byte {bit % 8}", 0)),
    ("input half select", r"^u_input\.half_select\[(\d+)\]", 2,
     lambda bit: ("u_input.half_select", f"copy {bit}", 0)),
    ("port read select", r"^u_regport\.read_segment\[(\d+)\]", 64,
     lambda bit: ("u_regport.read_segment", f"half {bit // 32}", bit % 32)),
    ("port read window", r"^u_regport\.read_window\[(\d+)\]", 2,
     lambda bit: ("u_regport.read_window", f"half {bit}", 0)),
    ("port strobes", r"^u_regport\.strobe\[(\d+)\]", 8,
     lambda bit: ("u_regport.strobe", f"copy {bit // 4}", bit % 4)),
    ("port byte enables", r"^u_regport\.window_byte_enable\[(\d+)\]", 16,
     lambda bit: ("u_regport.window_byte_enable", f"half {bit // 8}", bit % 8)),
    ("port segment data", r"^u_regport\.g_segment_data\[(\d+)\]\.data\[(\d+)\]", 42,
     lambda copy, bit: ("u_regport.g_segment_data.data", f"copy {copy}", bit)),
    ("threshold k select", r"^u_threshold\.pixel_k_select\[(\d+)\]", 8,
     lambda bit: (f"u_threshold.pixel_k_select[{bit // 2}]", f"half {bit % 2}", 0)),
    ("threshold value", r"^u_threshold\.pixel_threshold\[(\d+)\]", 38,
     lambda bit: ("u_threshold.pixel_threshold", f"copy {bit // 19}", bit % 19)),
    ("core logic reset", r"^u_core_reset\.logic_reset\[(\d+)\]", 11,
     lambda bit: ("u_core_reset.logic_reset", f"copy {bit}", 0)),
    ("port logic reset", r"^u_axi_reset\.logic_reset\[(\d+)\]", 17,
     lambda bit: ("u_axi_reset.logic_reset", f"copy {bit}", 0)),
    ("core reset indicator", r"^u_core_reset\.in_reset\[(\d+)\]", 2,
     lambda bit: ("u_core_reset.in_reset", f"copy {bit}", 0)),
    ("port reset indicator", r"^u_axi_reset\.in_reset\[(\d+)\]", 5,
     lambda bit: ("u_axi_reset.in_reset", f"copy {bit}", 0)),
]


RTL_FLOP = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def load_pins(design, macros):
    """Sink pins behind each flop output, through buffers and inverters, as the layout check counts them."""
    components = design["components"]
    drivers, sinks = connectivity(design, macros)
    output_net = {terminal: net for net, terminal in drivers.items()}

    def reached(net, depth=0):
        if depth > 64:
            raise CheckError(f"more than 64 buffers in a row behind net {net}")
        found = []
        for inst, pin in sinks.get(net, []):
            master = components[inst]["master"] if inst != "PIN" else ""
            if inst != "PIN" and PASS_THROUGH.match(master):
                for output, direction in macros[master]["pins"].items():
                    if direction == "OUTPUT" and (inst, output) in output_net:
                        found += reached(output_net[(inst, output)], depth + 1)
            else:
                found.append((inst, pin, depth))
        return found

    loads = {}
    for (inst, pin), net in output_net.items():
        if inst != "PIN" and FLOP.match(components[inst]["master"]):
            loads.setdefault(inst, []).extend(reached(net))
    return loads


def read_chains(path):
    positions = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                positions[row["instance"]] = (int(row["chain"]), int(row["position"]))
            except (KeyError, TypeError, ValueError) as error:
                raise ParseError(f"{path}: unparsed row {row}") from error
    if not positions:
        raise ParseError(f"{path}: no scan flops")
    return positions


def copy_of(name):
    """(kind, register, copy, bit) of a copy flop, or None."""
    for kind, pattern, _, rule in REGISTER_COPIES:
        match = re.match(pattern, name)
        if match:
            values = [int(value) if value.isdigit() else value for value in match.groups()]
            return (kind, *rule(*values))
    return None


def write_fanout_report(args):
    settings = read_settings(args.settings)
    macros = read_lef_macros([os.path.join(settings["platform_dir"], path) for path in LEF_FILES])
    design = read_def(args.routed)
    chains = read_chains(args.chains)

    loads = load_pins(design, macros)
    counted = data_fanout(design, macros)
    differing = [name for name in counted if counted[name] != len(loads.get(name, []))]
    if differing or not counted:
        raise CheckError(f"the load count differs from the layout check's at {differing[:4]}")
    ranked = sorted(counted.items(), key=lambda item: (-item[1], item[0]))
    over = [name for name, count in ranked if count > MAX_DATA_FANOUT]
    problems = []
    if over:
        problems.append(f"{len(over)} over the limit: {', '.join(over[:4])}")

    out = [
        "knn_scorer flop fanout report",
        "",
        f"Routed layout {args.routed} and scan chains {args.chains}. A load is a sink pin reached from a flop's "
        "output, counted through buffers and inverters as the layout check counts it. The scan input (SI) of the "
        f"next flop on the chain is a load. Direct loads sit on the output net itself. The limit is "
        f"{MAX_DATA_FANOUT} loads on every data flop.",
        "",
        TOP_TITLE,
        "",
        f"{'Rank':>4} {'Loads':>5} {'Direct':>6} {'SI':>3} {'Chain':>5} {'Position':>8}  Flop",
    ]
    for rank, (name, count) in enumerate(ranked[:TOP_FLOPS], 1):
        pins = loads[name]
        direct = sum(1 for _, _, depth in pins if depth == 0)
        scan = sum(1 for _, pin, _ in pins if pin == "SI")
        chain, position = chains.get(name, ("-", "-"))
        out.append(f"{rank:4d} {count:5d} {direct:6d} {scan:3d} {chain:>5} {position:>8}  {name}")

    copies = {}
    for name in counted:
        found = copy_of(name)
        if found:
            copies[name] = found
    groups = {}
    for name, (kind, register, copy, bit) in copies.items():
        groups.setdefault(kind, []).append(name)

    # Synthesis names every flop after its RTL register, so a flop without such a name is a copy made by a tool.
    unnamed = sorted(name for name in counted if not RTL_FLOP.search(name))
    tool_copies = (f"{len(unnamed)} flops carry no RTL register name and may be copies made by a tool: "
                   f"{', '.join(unnamed[:8])}." if unnamed else
                   "Every flop carries the name of its RTL register, so neither synthesis nor the layout made copies.")
    out += [
        "",
        COPY_GROUP_TITLE,
        "",
        "Registers held as several copies loaded alike. The lane pixel copies are the architecture's own, the "
        f"others were added in the RTL for the fanout limit. {tool_copies}",
        "",
        f"{'Register':<30} {'Flops':>5} {'Expected':>8} {'On chains':>9} {'Most loads':>10}",
    ]
    for kind, pattern, expected, _ in REGISTER_COPIES:
        members = groups.get(kind, [])
        on_chains = sum(1 for name in members if name in chains)
        most = max((counted[name] for name in members), default=0)
        out.append(f"{kind:<30} {len(members):5d} {expected:8d} {on_chains:9d} {most:10d}")
        if len(members) != expected:
            problems.append(f"{kind}: {len(members)} copy flops of {expected}")
        if on_chains != len(members):
            problems.append(f"{kind}: {len(members) - on_chains} copy flops off the scan chains")

    out += [
        "",
        COPY_FLOP_TITLE,
        "",
        f"{'Register':<34} {'Copy':<16} {'Bit':>3} {'Loads':>5} {'Chain':>5} {'Position':>8}  Flop",
    ]
    order = sorted(copies.items(), key=lambda item: (item[1][1], str(item[1][2]), item[1][3], item[0]))
    for name, (kind, register, copy, bit) in order:
        chain, position = chains.get(name, ("-", "-"))
        out.append(f"{register:<34} {copy:<16} {bit:3d} {counted[name]:5d} {chain:>5} {position:>8}  {name}")

    out.append("")
    detail = (f"{len(counted)} data flops, most loads {ranked[0][1]} at {ranked[0][0]} (limit {MAX_DATA_FANOUT}), "
              f"{len(over)} over; {len(copies)} copy flops, {sum(1 for name in copies if name in chains)} on "
              "scan chains")
    verdict = "FAIL" if problems else "PASS"
    out.append(f"{verdict} fanout: {detail}" + (f"; {'; '.join(problems)}" if problems else ""))
    write_report(args.out, out)


# MARGINS REPORT

ROW = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def parse_paths(path):
    """Each path of an expanded report as start, end, slack and the terms that make it up."""
    text = Path(path).read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    paths = []
    for block in blocks:
        if not block.strip():
            continue
        if not block.startswith("Startpoint: "):
            raise ParseError(f"{path}: text before the first path: '{block.strip()[:60]}'")
        paths.append(parse_path(block, path))
    return paths


def parse_path(block, source):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    kind = re.search(r"^Path Type: (max|min)$", block, re.M)
    table = re.search(r"^-+\n(.*)", block, re.M | re.S)
    if not (start and end and kind and table):
        raise ParseError(f"{source}: path without start, end, type or table: '{block[:80]}'")
    start_name = start.group(1)
    path = {"start": start_name, "end": end.group(1), "check": "setup" if kind.group(1) == "max" else "hold",
            "cell": 0.0, "wire": 0.0, "port": 0.0, "start_cell": "", "end_cell": "", "end_pin": ""}
    state = "launch"
    rows = 0
    last_pin = None
    previous_instance = None
    for line in table.group(1).splitlines():
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        row = ROW.match(line)
        if not row:
            raise ParseError(f"{source}: unparsed line '{line}'")
        rows += 1
        delay = float(row.group(1)) if row.group(1) else None
        time = float(row.group(2))
        description = row.group(4)
        pin = PIN.match(description) if row.group(3) else None
        clock = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", description)
        if pin and delay is None:
            raise ParseError(f"{source}: pin without its delay '{line}'")

        if state == "launch":
            if clock:
                path["launch_edge"] = time
            elif description == "clock source latency":
                pass
            elif description == "input external delay":
                path["launch_latency"] = (last_pin or (None, path["launch_edge"]))[1] - path["launch_edge"]
                path["port"] += delay
                state = "port"
            elif pin:
                last_pin = (pin.group(1), time)
                if instance_of(pin.group(1)) == start_name:
                    path["launch_latency"] = time - path["launch_edge"]
                    path["start_cell"] = pin.group(2)
                    previous_instance = start_name
                    state = "data"
            else:
                raise ParseError(f"{source}: unexpected line in the launch clock '{line}'")
        elif state == "port":
            if not (pin and pin.group(2) == "in"):
                raise ParseError(f"{source}: no input port after the external delay: '{line}'")
            path["port"] += delay
            path["start_cell"] = "port"
            previous_instance = ""
            state = "data"
        elif state == "data":
            if description == "data arrival time":
                path["arrival"] = time
                path["end_pin"] = last_pin[0]
                state = "capture"
            elif pin:
                instance = instance_of(pin.group(1))
                if instance and instance == previous_instance:
                    path["cell"] += delay
                else:
                    path["wire"] += delay
                path["end_cell"] = "port" if pin.group(2) == "out" else pin.group(2)
                previous_instance = instance
                last_pin = (pin.group(1), time)
            else:
                raise ParseError(f"{source}: unexpected line in the data path '{line}'")
        elif state == "capture":
            if clock:
                path["capture_edge"] = time
                last_pin = None
            elif description == "clock source latency":
                pass
            elif pin and "uncertainty" not in path:
                last_pin = (pin.group(1), time, pin.group(2))
            elif description in ("clock uncertainty", "inter-clock uncertainty"):
                if last_pin is None:
                    raise ParseError(f"{source}: no capture clock pin before '{line}'")
                path["capture_latency"] = last_pin[1] - path["capture_edge"]
                path["uncertainty"] = delay
            elif description == "clock reconvergence pessimism":
                path["crpr"] = delay
            elif re.fullmatch(r"library (setup|hold) time|output external delay|clock gating (setup|hold) time",
                              description):
                path["margin"] = delay
            elif description == "data required time":
                path["required"] = time
                state = "summary"
            else:
                raise ParseError(f"{source}: unexpected line in the capture clock '{line}'")
        else:
            slack = re.fullmatch(r"slack \((MET|VIOLATED)\)", description)
            if slack:
                path["slack"] = time
                state = "done"
            elif description not in ("data required time", "data arrival time"):
                raise ParseError(f"{source}: unexpected line after the required time '{line}'")
    needed = ("launch_edge", "launch_latency", "arrival", "capture_edge", "capture_latency", "uncertainty", "crpr",
              "margin", "required", "slack")
    missing = [key for key in needed if key not in path]
    if state != "done" or missing:
        raise ParseError(f"{source}: path to {path['end']} ends early, without {missing or 'its slack'}")

    # The terms must add up to the report's own arrival, required time and slack, within the rounding of its rows.
    arrival = path["launch_edge"] + path["launch_latency"] + path["cell"] + path["wire"] + path["port"]
    required = path["capture_edge"] + path["capture_latency"] + path["uncertainty"] + path["crpr"] + path["margin"]
    slack = required - arrival if path["check"] == "setup" else arrival - required
    for name, ours, theirs in (("arrival", arrival, path["arrival"]), ("required", required, path["required"]),
                               ("slack", slack, path["slack"])):
        if abs(ours - theirs) > 0.002 + 0.0005 * rows:
            raise ParseError(f"{source}: path to {path['end']}: terms give {name} {ours:.3f}, report {theirs:.3f}")

    # Skew is the part of the clock difference that costs slack, with the reconvergence credit taken off.
    if path["check"] == "setup":
        path["skew"] = path["launch_latency"] - path["capture_latency"] - path["crpr"]
    else:
        path["skew"] = path["capture_latency"] + path["crpr"] - path["launch_latency"]
    terms = {"cell delay": path["cell"], "wire delay": path["wire"], "clock skew": max(path["skew"], 0.0)}
    path["dominant"] = max(terms, key=terms.get)
    return path


def sram_side(path, macros):
    if path["start_cell"] in macros:
        return "start"
    return "end" if path["end_cell"] in macros else "-"


def stage_of(name, patterns):
    for stage, pattern in patterns:
        if pattern.search(name):
            return stage
    return "-"


def write_margins_report(args):
    sessions = [read_session(path) for path in args.session]
    kinds = [(session["corner"], session["mode"]) for session in sessions]
    if sorted(kinds) != sorted(PATH_TITLES):
        raise CheckError(f"the margins report takes the sessions {sorted(PATH_TITLES)}, not {kinds}")
    out = [
        "knn_scorer release margins",
        "",
        f"Netlist {args.netlist} with parasitics {args.spef}, constraints {', '.join(args.sdc)}, timed by OpenSTA "
        "with the constraints' own derates (5% on cells and wires, 10% on the SRAM), as sign-off times them.",
        "",
        "Each path's terms are summed from its arcs. Cell and wire delays are those of the data path, the launching "
        "register's clock-to-output included. Port delay is the external delay and drive of an input port. Skew "
        "is the difference of launch and capture clock arrivals that costs slack, less the reconvergence credit. "
        "Dominant names the largest of the block's own terms (cell delay, wire delay and skew), since the port "
        "delay is the budget outside the block. Stage is the end register's pipeline stage.",
        ESTIMATE_NOTE,
    ]
    problems = []
    worst = {}
    for session in sorted(sessions, key=lambda item: list(PATH_TITLES).index((item["corner"], item["mode"]))):
        key = (session["corner"], session["mode"])
        if len(session["records"]["paths"]) != 1:
            raise ParseError(f"{session['path']}: no paths record")
        check, name = session["records"]["paths"][0]
        paths = parse_paths(session["path"].parent / name)
        paths.sort(key=lambda item: item["slack"])
        paths = paths[:WORST_PATHS]
        wanted = "setup" if check == "max" else "hold"
        if len(paths) < WORST_PATHS or any(item["check"] != wanted for item in paths):
            problems.append(f"{PATH_TITLES[key]}: {len(paths)} {wanted} paths of {WORST_PATHS}")
        out += [
            "",
            PATH_TITLES[key],
            "",
            f"{'Rank':>4} {'Slack':>8} {'Stage':<5} {'SRAM':<5} {'Cell':>7} {'Wire':>6} {'Skew':>6} {'Port':>6}  "
            f"{'Dominant':<11} Startpoint -> Endpoint",
        ]
        for rank, item in enumerate(paths, 1):
            side = sram_side(item, session["macros"])
            out.append(f"{rank:4d} {signed(item['slack'], side != '-'):>8} "
                       f"{stage_of(item['end_pin'], session['patterns']):<5} {side:<5} {item['cell']:7.1f} "
                       f"{item['wire']:6.1f} {item['skew']:6.1f} {item['port']:6.1f}  {item['dominant']:<11} "
                       f"{item['start']} -> {item['end_pin']}")
        if paths:
            worst[key] = (paths[0]["slack"], sram_side(paths[0], session["macros"]) != "-")
            if paths[0]["slack"] < 0:
                problems.insert(0, f"{wanted} slack {paths[0]['slack']:+.1f} ps at {key[0]} ({key[1]})")
    out.append("")
    detail = ", ".join(f"{'setup' if key[0] == 'SS' else 'hold'} {signed(slack, estimate)} ps at {key[0]} ({key[1]})"
                       for key, (slack, estimate) in worst.items())
    verdict = "FAIL" if problems else "PASS"
    out.append(f"{verdict} margins: {detail or 'no paths'}" + (f"; {'; '.join(problems)}" if problems else ""))
    write_report(args.out, out)


# SCAN ENABLE REPORT

def read_scan_enable(path):
    """Records of one scan enable session."""
    path = Path(path)
    records = {"session": [], "tree": [], "port": [], "sinks": [], "unreached": []}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in records:
            raise ParseError(f"{path}:{line_number}: unknown record '{line[:60]}'")
        records[fields[0]].append(fields[1:])
    if len(records["session"]) != 1 or len(records["tree"]) != 1:
        raise ParseError(f"{path}: no session or tree line")
    corner, mode = records["session"][0]
    sinks = {}
    for fields in records["sinks"]:
        if len(fields) != 8:
            raise ParseError(f"{path}: sinks record with {len(fields)} fields, not 8")
        kind, cells, pins, missing, earliest, first, latest, last = fields
        sinks[kind] = {"cells": int(cells), "pins": int(pins), "missing": int(missing), "earliest": float(earliest),
                       "first": first, "latest": float(latest), "last": last}
    if sorted(sinks) != sorted(SCAN_ENABLE_SINKS):
        raise ParseError(f"{path}: sinks {sorted(sinks)}, expected {sorted(SCAN_ENABLE_SINKS)}")
    buffers, endpoints = (int(value) for value in records["tree"][0])
    return {"path": path, "corner": corner, "mode": mode, "buffers": buffers, "endpoints": endpoints,
            "sinks": sinks, "unreached": records["unreached"]}


def write_scan_enable_report(args):
    slow, fast = read_scan_enable(args.slow), read_scan_enable(args.fast)
    if (slow["corner"], fast["corner"]) != ("SS", "FF"):
        raise CheckError("the scan enable report takes the SS and FF sessions")
    out = [
        "knn_scorer scan enable tree",
        "",
        f"Netlist {args.netlist} with parasitics {args.spef} and constraints {args.sdc} without the port drivers, "
        "timed by OpenSTA without derates, with a 20 ps transition at the scan_en pin.",
        "",
        "Arrivals (ps) count from the scan_en pin and take both edges: earliest is the least early arrival at a sink, "
        "latest the greatest late arrival, and spread the difference. Every SE pin of the scan flops and of the "
        "clock gates must be reached from scan_en, and nothing else.",
    ]
    problems = []
    figures = []
    for session in (slow, fast):
        corner = session["corner"]
        out += [
            "",
            SCAN_ENABLE_TITLES[corner],
            "",
            f"{'Sinks':<12} {'Cells':>5} {'SE pins':>7} {'Reached':>7} {'Earliest':>8} {'Latest':>7} {'Spread':>6}  "
            "Earliest and latest SE pin",
        ]
        total = 0
        for kind, label in SCAN_ENABLE_SINKS.items():
            sink = session["sinks"][kind]
            reached = sink["pins"] - sink["missing"]
            total += sink["pins"]
            if not sink["cells"] or sink["pins"] != sink["cells"]:
                problems.append(f"{label} at {corner}: {sink['pins']} SE pins on {sink['cells']} cells")
            if sink["missing"]:
                problems.append(f"{sink['missing']} {label} at {corner} off the tree")
            if reached:
                out.append(f"{label:<12} {sink['cells']:5d} {sink['pins']:7d} {reached:7d} {sink['earliest']:8.1f} "
                           f"{sink['latest']:7.1f} {sink['latest'] - sink['earliest']:6.1f}  "
                           f"{sink['first']}, {sink['last']}")
            else:
                out.append(f"{label:<12} {sink['cells']:5d} {sink['pins']:7d} {reached:7d} {'-':>8} {'-':>7} "
                           f"{'-':>6}")
        reached_sinks = [sink for sink in session["sinks"].values() if sink["pins"] > sink["missing"]]
        if reached_sinks:
            earliest = min(sink["earliest"] for sink in reached_sinks)
            latest = max(sink["latest"] for sink in reached_sinks)
            out.append(f"{'all':<12} {'':>5} {total:7d} {total - sum(sink['missing'] for sink in session['sinks'].values()):7d} "
                       f"{earliest:8.1f} {latest:7.1f} {latest - earliest:6.1f}")
            figures.append(f"{earliest:.1f} to {latest:.1f} ps at {corner} (spread {latest - earliest:.1f})")
        out += ["", f"{session['buffers']} buffers in the tree, {session['endpoints']} endpoints reached from scan_en."]
        if session["endpoints"] != total:
            problems.append(f"scan_en reaches {session['endpoints']} endpoints at {corner}, not its {total} SE pins")
    unreached = [(session["corner"], kind, name) for session in (slow, fast) for kind, name in session["unreached"]]
    if unreached:
        out += ["", UNREACHED_TITLE, ""] + [f"{corner} {SCAN_ENABLE_SINKS.get(kind, kind)}: {name}"
                                            for corner, kind, name in unreached[:TOP_FLOPS]]
    out.append("")
    detail = f"{slow['sinks']['flop']['pins'] + slow['sinks']['gate']['pins']} SE pins, insertion " + ", ".join(figures)
    verdict = "FAIL" if problems else "PASS"
    out.append(f"{verdict} scan enable tree: {detail}" + (f"; {'; '.join(problems)}" if problems else ""))
    write_report(args.out, out)


# REPORT FILES

def write_report(path, lines):
    partial = Path(f"{path}.partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(path)
    print(f"{path}: {lines[-1]}")


# Sections that every report must hold, each with the least number of table rows under it, and its last line
REQUIRED = {
    "knn_scorer_stage_slack.rpt": ({STAGE_TITLE: 7, SRAM_TITLES["SS"]: SRAM_COUNT, SRAM_TITLES["FF"]: SRAM_COUNT},
                                   "stage balance"),
    "knn_scorer_fanout.rpt": ({TOP_TITLE: 20, COPY_GROUP_TITLE: len(REGISTER_COPIES), COPY_FLOP_TITLE: 1},
                              "fanout"),
    "knn_scorer_margins.rpt": ({title: WORST_PATHS for title in PATH_TITLES.values()}, "margins"),
    "knn_scorer_scan_enable.rpt": ({title: len(SCAN_ENABLE_SINKS) for title in SCAN_ENABLE_TITLES.values()},
                                   "scan enable tree"),
}


def table_rows(lines, title):
    """Rows of the table under a section title: the lines after its column heading, up to a blank line."""
    if title not in lines:
        return None
    index = lines.index(title) + 1
    while index < len(lines) and not re.match(r"^\s*(Stage|SRAM|Rank|Register|Sinks)\s", lines[index]):
        index += 1
    rows = 0
    for line in lines[index + 1:]:
        if not line.strip() or line.startswith(("Spread over", "PASS", "FAIL")):
            break
        rows += 1
    return rows


def check_reports(args):
    failed = 0
    for name, (sections, verdict_name) in REQUIRED.items():
        path = Path(args.views) / name
        problems = []
        if not path.exists():
            problems.append("missing")
            lines = []
        else:
            lines = path.read_text().splitlines()
        for title, least in sections.items():
            rows = table_rows(lines, title) if lines else None
            if rows is None:
                problems.append(f"no section {title}")
            elif rows < least:
                problems.append(f"{title}: {rows} rows of at least {least}")
        last = lines[-1] if lines else ""
        verdict = re.match(rf"^(PASS|FAIL) {verdict_name}: ", last)
        if lines and not verdict:
            problems.append(f"last line is not a {verdict_name} verdict: '{last[:60]}'")
        elif verdict and verdict.group(1) == "FAIL":
            problems.append(last)
        ok = not problems
        print(f"{'PASS' if ok else 'FAIL'} reports.{verdict_name.replace(' ', '_')}: "
              + (last[len(verdict.group(0)):] if ok else "; ".join(problems)[:300]))
        failed += not ok
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    stage = commands.add_parser("stage", help="the per-stage slack report")
    stage.add_argument("--slow", required=True, help="timing session at SS, func")
    stage.add_argument("--fast", required=True, help="timing session at FF, func")
    stage.add_argument("--netlist", required=True)
    stage.add_argument("--spef", required=True)
    stage.add_argument("--sdc", required=True)
    stage.add_argument("--out", required=True)

    fanout = commands.add_parser("fanout", help="the flop fanout report")
    fanout.add_argument("--settings", default="flow/settings.tcl")
    fanout.add_argument("--routed", required=True, help="DEF of the routed layout")
    fanout.add_argument("--chains", required=True, help="scan chain order, CSV")
    fanout.add_argument("--out", required=True)

    margins = commands.add_parser("margins", help="the release margins")
    margins.add_argument("--session", action="append", required=True, help="timing session, once each")
    margins.add_argument("--netlist", required=True)
    margins.add_argument("--spef", required=True)
    margins.add_argument("--sdc", action="append", required=True)
    margins.add_argument("--out", required=True)

    scan_enable = commands.add_parser("scan-enable", help="the scan enable tree report")
    scan_enable.add_argument("--slow", required=True, help="scan enable session at SS")
    scan_enable.add_argument("--fast", required=True, help="scan enable session at FF")
    scan_enable.add_argument("--netlist", required=True)
    scan_enable.add_argument("--spef", required=True)
    scan_enable.add_argument("--sdc", required=True)
    scan_enable.add_argument("--out", required=True)

    check = commands.add_parser("check", help="hold the reports to their sections and verdicts")
    check.add_argument("--views", required=True)

    args = parser.parse_args()
    try:
        if args.command == "check":
            return check_reports(args)
        writers = {"stage": write_stage_report, "fanout": write_fanout_report, "margins": write_margins_report,
                   "scan-enable": write_scan_enable_report}
        writers[args.command](args)
    except (CheckError, OSError, ValueError) as error:
        print(f"Error: {args.command} report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

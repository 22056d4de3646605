#!/usr/bin/env python3
"""Write the change list of the FLAGGED fix: spare cells taken, and pins cut and made, on the release 1.1 layout."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import CheckError, read_def, read_lef_macros, read_settings  # noqa: E402
from check_layout import LEF_FILES  # noqa: E402
from check_spares import BUFFER, INVERTER, Layout, read_spare_list  # noqa: E402

COLUMNS = ["action", "instance", "pin", "old_net", "new_net", "master", "region", "x_um", "y_um", "register", "purpose"]

# SIGNALS OF THE BASE LAYOUT

# Each signal is a register's output or a port, with the polarity wanted: 1 for its value, -1 for its complement.
# Any net that carries it through buffers and inverters serves, and the one taken has its wires in the fix's
# layers alone, so that a branch to it changes no other mask, and the fewest pins.
SIGNALS = {
    "READ_TAKEN_N": (r"u_regport\.read_taken\$", -1),
    "READ_STATUS_N": (r"u_regport\.read_status\$", -1),
    "RVALID": (r"u_regport\.s_axi_rvalid\$", 1),
    "RREADY": ("PIN:s_axi_rready", 1),
    "SCORE_VALID": (r"u_threshold\.score_valid\$", 1),
    "SCORE_FLAG": (r"u_threshold\.score_flag\$", 1),
    "CORE_RELEASED": (r"u_core_reset\.in_reset\[1\]\$", -1),
    "READ_RESET": (r"u_axi_reset\.logic_reset\[8\]\$", 1),      # the replica that the RTL names
}
READ_DATA_17 = r"u_regport\.g_read_data\[4\]\.data\[1\]\$"

# THE FIX

# One entry per new gate: its name, the spare kind, the nets on its pins and what it computes. A net in capitals
# is a signal of the base layout, found above; the others are new. The flops keep CLK, SE and SI.
GATES = [
    ("status_taken", "nor2", {"A": "READ_TAKEN_N", "B": "READ_STATUS_N", "Y": "flagged_status_taken"},
     "a STATUS read is taken and not yet handshaken"),
    ("status_taken_delay", "nand2", {"A": "flagged_status_taken", "B": "flagged_status_taken",
                                     "Y": "flagged_status_taken_delay"},
     "an inverter of both inputs, which with the next gate holds the aclk to clk paths of status_taken at FF"),
    ("status_taken_late", "nor2", {"A": "flagged_status_taken_delay", "B": "flagged_status_taken_delay",
                                   "Y": "flagged_status_taken_late"},
     "the second inverter of the pair"),
    ("taken_before", "flop_clk", {"D": "flagged_status_taken_late", "QN": "flagged_taken_before_n"},
     "status_taken one clk edge later"),
    ("taken_before_true", "inv", {"A": "flagged_taken_before_n", "Y": "flagged_taken_before"},
     "taken_before from its QN"),
    ("new_n", "nand2", {"A": "SCORE_VALID", "B": "SCORE_FLAG", "Y": "flagged_new_n"},
     "not (a flagged score given at the last edge)"),
    ("seen_or_new", "nand2", {"A": "flagged_seen_n", "B": "flagged_new_n", "Y": "flagged_seen_or_new"},
     "seen, or a flagged score given at the last edge"),
    ("seen_kept_n", "nand2", {"A": "CORE_RELEASED", "B": "flagged_seen_or_new", "Y": "flagged_seen_kept_n"},
     "not (seen or new, outside core reset)"),
    ("seen_next", "aoi21", {"A1": "flagged_status_taken_late", "A2": "flagged_taken_before",
                            "B": "flagged_seen_kept_n", "Y": "flagged_seen_next"},
     "cleared at the handshake edge of a STATUS read"),
    ("seen", "flop_clk", {"D": "flagged_seen_next", "QN": "flagged_seen_n"},
     "flagged scores not yet reported"),
    ("read_handshake_n", "nand2", {"A": "RVALID", "B": "RREADY", "Y": "flagged_read_handshake_n"},
     "not (s_axi_rvalid and s_axi_rready)"),
    ("status_done", "nor2", {"A": "flagged_read_handshake_n", "B": "READ_STATUS_N", "Y": "flagged_status_done"},
     "the master takes the data of a STATUS read"),
    ("pending_held", "nor2", {"A": "flagged_pending_n", "B": "flagged_status_done", "Y": "flagged_pending_held"},
     "pending, and its read data not yet taken"),
    ("pending_set", "ao22", {"A1": "flagged_status_taken", "A2": "flagged_seen_or_new", "B1": "flagged_pending_held",
                             "B2": "flagged_pending_held", "Y": "flagged_pending_set"},
     "reported at the handshake edge, or held"),
    ("pending_next", "ao22", {"A1": "CORE_RELEASED", "A2": "flagged_pending_set", "B1": "CORE_RELEASED",
                              "B2": "flagged_pending_set", "Y": "flagged_pending_next"},
     "an AND of the two: cleared in core reset"),
    ("pending", "flop_aclk", {"D": "flagged_pending_next", "QN": "flagged_pending_n"},
     "reported by a STATUS read whose data the master has not taken"),
    ("pending_true", "inv", {"A": "flagged_pending_n", "Y": "flagged_pending"},
     "pending from its QN"),
    ("flagged", "ao22", {"A1": "CORE_RELEASED", "A2": "flagged_seen_or_new", "B1": "CORE_RELEASED",
                         "B2": "flagged_pending", "Y": "flagged"},
     "STATUS.FLAGGED"),
    ("read_enable", "nor2", {"A": "READ_STATUS_N", "B": "READ_RESET", "Y": "flagged_read_enable"},
     "a STATUS read outside the register-port reset"),
    ("read_value_17", "ao22", {"A1": "READ_DATA_17", "A2": "READ_DATA_17", "B1": "flagged_read_enable",
                               "B2": "flagged", "Y": "flagged_read_data_17"},
     "read data bit 17 with STATUS.FLAGGED"),
]
# Each flop holds its register's value, as every flop of the layout does, so the equivalence check pairs them.
FLOP_PINS = ("D", "QN")
FLOP_MODULE = "u_flagged"             # the RTL instance that holds the registers the flops take
REVISION_BITS = {0: "high"}           # revision 0x02 to 0x03


def find_instances(layout, pattern):
    found = sorted(name for name in layout.components if re.match(pattern, name))
    if not found:
        raise CheckError(f"no instance matches {pattern}")
    return found


def output_net(layout, inst, pin):
    net = layout.net_of.get((inst, pin))
    if net is None:
        raise CheckError(f"{inst} {pin} is not connected")
    return net


def carriers(layout, net, polarity, depth=0):
    """Nets that carry a net's signal through buffers and inverters, with their polarity."""
    found = [(net, polarity)]
    if depth < 4:
        for inst, _ in layout.sinks.get(net, []):
            if inst == "PIN":
                continue
            master = layout.master(inst)
            if BUFFER.match(master) or INVERTER.match(master):
                found += carriers(layout, output_net(layout, inst, "Y"), polarity * (-1 if INVERTER.match(master) else 1),
                                  depth + 1)
    return found


def base_signals(layout):
    signals = {}
    for name, (source, polarity) in SIGNALS.items():
        if source.startswith("PIN:"):
            port = source[4:]
            roots = [(net, 1) for net, terms in layout.design["nets"].items() if ("PIN", port) in terms]
        else:
            roots = [(output_net(layout, inst, "QN"), -1) for inst in find_instances(layout, source)]
        options = []
        for root, root_polarity in roots:
            for net, net_polarity in carriers(layout, root, root_polarity):
                if net_polarity == polarity and layout.net_layers.get(net, set()) <= layout.fix_layers \
                        and not any(inst == "PIN" for inst, _ in layout.sinks.get(net, [])):
                    options.append((len(layout.sinks.get(net, [])), net))
        if not options:
            raise CheckError(f"no net carries {name} with its wires in {sorted(layout.fix_layers)}")
        signals[name] = sorted(options)[0][1]

    # Read data bit 17 at its flop. The gate that drives it ANDs a register-port reset replica into every input.
    flop = find_instances(layout, READ_DATA_17)[0]
    driver, _, _ = layout.source(flop, "D", BUFFER)
    if driver is None or driver[0] == "PIN" or not layout.master(driver[0]).startswith("AO332"):
        raise CheckError(f"{flop} D is not driven by an AO332 through buffers: {driver}")
    signals["READ_DATA_17"] = output_net(layout, flop, "D")
    if not layout.net_layers.get(signals["READ_DATA_17"], set()) <= layout.fix_layers:
        raise CheckError(f"{flop} D net runs outside {sorted(layout.fix_layers)}")
    signals["_read_data_flop"] = flop
    return signals


def centre(layout, inst):
    box = layout.box(inst)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def anchor_points(layout, signals, net):
    """The cell that drives a base net. A new net's spares are added by the caller."""
    if net.isupper():
        driver = layout.drivers.get(signals[net])
        if driver is None or driver[0] == "PIN":
            return [centre(layout, inst) for inst, _ in layout.sinks.get(signals[net], []) if inst != "PIN"]
        return [centre(layout, driver[0])]
    return []


def net_layers(def_path):
    """Routing layers of every net's wires in the base layout."""
    with open(def_path) as handle:
        text = handle.read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    layers = {}
    for entry in re.finditer(r"^    - (\S+) (.*?);\s*$", nets, re.M | re.S):
        layers[entry.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", entry.group(2)))
    return layers


def choose_spares(layout, spares, signals):
    """Each gate takes the nearest free spare of its kind to the cells that it joins. Gates that join base nets
    are placed first, then those that join only new nets, next to the spares already taken."""
    taken = {}
    where = {}
    # A spare's inputs are cut from its group's tie net, which is rerouted in the layers of the fix alone. A group whose
    # tie net runs above those layers would change one more mask, so its cells are not taken.
    free = {inst: spare for inst, spare in spares.items()
            if not layout.net_layers.get(f"spare_{spare['region']}_{spare['group']}_low", set()) - layout.fix_layers}
    pending = list(GATES)
    while pending:
        progress = []
        for gate in pending:
            name, kind, pins, _ = gate
            points = []
            for net in pins.values():
                points += anchor_points(layout, signals, net)
                points += [where[other] for other, (_, _, other_pins, _) in taken.items()
                           if net in other_pins.values() and not net.isupper()]
            if not points:
                continue
            progress.append((-len(points), name, gate, points))
        if not progress:
            raise CheckError(f"no anchor for {[gate[0] for gate in pending]}")
        _, name, gate, points = sorted(progress)[0]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        kind = gate[1]
        if kind.startswith("flop_"):
            clock = kind.split("_")[1]
            candidates = [inst for inst, spare in free.items() if spare["kind"] == "flop"
                          and layout.clock_of[inst] == clock]
        else:
            candidates = [inst for inst, spare in free.items() if spare["kind"] == kind]
        if not candidates:
            raise CheckError(f"no free spare {kind} for {name}")
        best = min(candidates, key=lambda inst: abs(centre(layout, inst)[0] - x) + abs(centre(layout, inst)[1] - y))
        del free[best]
        taken[best] = gate
        where[best] = centre(layout, best)
        pending.remove(gate)
    return taken


def spare_clocks(layout, spares):
    clocks = {}
    for inst, spare in spares.items():
        if spare["kind"] != "flop":
            continue
        port, _, _ = layout.source(inst, "CLK", re.compile(f"{BUFFER.pattern}|{INVERTER.pattern}"))
        if port is None or port[0] != "PIN":
            raise CheckError(f"{inst}: clock not traced to a port")
        clocks[inst] = port[1]
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--routed", required=True, help="DEF of the release 1.1 layout")
    parser.add_argument("--spares", required=True, help="spare cell list of that layout (csv)")
    parser.add_argument("--top-layer", default="M4", help="highest routing layer of the fix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros = read_lef_macros([os.path.join(settings["platform_dir"], path) for path in LEF_FILES])
        spares = read_spare_list(args.spares)
        layout = Layout(read_def(args.routed), macros)
        layout.clock_of = spare_clocks(layout, spares)
        layout.net_layers = net_layers(args.routed)
        top = int(args.top_layer.lstrip("M"))
        layout.fix_layers = {f"M{index}" for index in range(1, top + 1)}
        signals = base_signals(layout)
        taken = choose_spares(layout, spares, signals)
        for name in sorted(signals):
            if not name.startswith("_"):
                print(f"Change list: {name} is net {signals[name]}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL change list: {error}")
        return 1

    # A flop's QN already drives the next flop of its scan chain, so the new logic joins that net.
    alias = {}
    for inst, (_, kind, pins, _) in taken.items():
        if kind.startswith("flop_"):
            alias[pins["QN"]] = layout.net_of[(inst, "QN")]
            if not layout.net_layers.get(alias[pins["QN"]], set()) <= layout.fix_layers:
                print(f"FAIL change list: the scan net of {inst} runs outside {sorted(layout.fix_layers)}")
                return 1

    rows = []
    for inst, (name, kind, pins, purpose) in sorted(taken.items(), key=lambda item: GATES.index(item[1])):
        spare = spares[inst]
        rows.append({"action": "use", "instance": inst, "master": spare["master"], "region": spare["region"],
                     "x_um": f"{spare['x']:.3f}", "y_um": f"{spare['y']:.3f}",
                     "register": f"{FLOP_MODULE}.{name}" if kind.startswith("flop_") else "",
                     "purpose": f"{name}: {purpose}"})
        for pin, net in pins.items():
            new_net = signals[net] if net.isupper() else alias.get(net, net)
            old_net = layout.net_of.get((inst, pin), "")
            if kind.startswith("flop_") and pin not in FLOP_PINS:
                continue
            if old_net == new_net:
                continue
            rows.append({"action": "connect", "instance": inst, "pin": pin, "old_net": old_net, "new_net": new_net,
                         "purpose": name})

    flop = signals["_read_data_flop"]
    rows.append({"action": "connect", "instance": flop, "pin": "D", "old_net": signals["READ_DATA_17"],
                 "new_net": "flagged_read_data_17", "purpose": "read data bit 17 takes STATUS.FLAGGED"})

    # The gate that reads a revision bit moves from one tie cell's net to the other's. Each tie cell keeps its net,
    # so that a net of the base layout never changes its value, and the net that the bit is now read from takes the
    # name that synthesis gives a bit read from that cell.
    for bit, side in REVISION_BITS.items():
        cells = {"high": (f"u_regport.u_revision.g_bit[{bit}].u_high", "H"),
                 "low": (f"u_regport.u_revision.g_bit[{bit}].u_low", "L")}
        other = "low" if side == "high" else "high"
        bit_net = layout.net_of.get(cells[other])
        target_net = layout.net_of.get(cells[side])
        readers = layout.sinks.get(bit_net, []) if bit_net else []
        if not readers or target_net is None or layout.sinks.get(target_net):
            print(f"FAIL change list: revision bit {bit} is not read from its {other} cell alone")
            return 1
        bit_name = f"u_regport.u_revision.g_bit[{bit}].{side}"
        rows.append({"action": "rename", "instance": "", "pin": "", "old_net": target_net, "new_net": bit_name,
                     "purpose": f"revision bit {bit}: the {side} tie cell's net"})
        for inst, pin in readers:
            rows.append({"action": "connect", "instance": inst, "pin": pin, "old_net": bit_net, "new_net": bit_name,
                         "purpose": f"revision bit {bit}: read from the {side} tie cell"})

    with open(args.out, "w", newline="") as handle:
        handle.write("# Generated by eco/flagged/change_list.py from the release 1.1 layout (make eco-change-list).\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({column: row.get(column, "") for column in COLUMNS})
    used = sum(row["action"] == "use" for row in rows)
    print(f"Change list: {used} spare cells, {len(rows) - used} pin changes, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

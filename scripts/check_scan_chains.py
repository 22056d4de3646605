#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and compare them with the chain order that the layout flow wrote."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_DEPTH = 64
OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H", "CON", "SN"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhBDH][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


class CheckError(Exception):
    pass


# NETLIST

def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


def read_netlist(path):
    """Return the ports (name to direction) and the instances (name to master and pin nets) of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    stream = list(tokens(text))
    ports = {}
    instances = {}
    position = 0

    def statement_end(start):
        end = start
        while stream[end] != ("symbol", ";"):
            end += 1
        return end

    def net_at(index):
        # A net is a name, a bit of a bus, or a constant; returns it and the index after it
        kind, value = stream[index]
        if kind == "constant":
            return value, index + 1
        if kind != "name":
            raise CheckError(f"{path}: unexpected '{value}' in a pin connection")
        if stream[index + 1] == ("symbol", "[") and stream[index + 3] == ("symbol", "]"):
            return f"{value}[{stream[index + 2][1]}]", index + 4
        return value, index + 1

    while position < len(stream) and stream[position] != ("name", "module"):
        position += 1
    if position == len(stream):
        raise CheckError(f"{path}: no module")
    position = statement_end(position) + 1

    while position < len(stream):
        kind, value = stream[position]
        if value == "endmodule":
            break
        end = statement_end(position)
        if value in ("input", "output", "inout"):
            words = stream[position + 1:end]
            if words and words[0] == ("symbol", "["):
                high, low = int(words[1][1]), int(words[3][1])
                for name in (word for kind, word in words[5:] if kind == "name"):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = value
            else:
                for name in (word for kind, word in words if kind == "name"):
                    ports[name] = value
        elif value == "assign":
            raise CheckError(f"{path}: assign statements are not traced")
        elif value != "wire":
            if kind != "name" or stream[position + 1][0] != "name" or stream[position + 2] != ("symbol", "("):
                raise CheckError(f"{path}: cannot read the statement that begins with '{value}'")
            master, name = value, stream[position + 1][1]
            pins = {}
            index = position + 3
            while index < end:
                if stream[index] == ("symbol", ".") and stream[index + 2] == ("symbol", "("):
                    pin = stream[index + 1][1]
                    if stream[index + 3] == ("symbol", ")"):
                        index += 4
                        continue
                    if stream[index + 3] == ("symbol", "{"):
                        depth = 1
                        index += 4
                        while depth:
                            depth += {"{": 1, "}": -1}.get(stream[index][1], 0) if stream[index][0] == "symbol" else 0
                            index += 1
                        continue
                    pins[pin], index = net_at(index + 3)
                else:
                    index += 1
            instances[name] = (master, pins)
        position = end + 1
    return ports, instances


# TRACING

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.drivers = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        raise CheckError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def trace_back(self, net, through_gates=False):
        """Follow a net back through buffers and inverters to a scan flop or an input port.

        Returns (kind, name, inversions), where kind is 'flop', 'port' or 'other'."""
        inversions = 0
        for _ in range(MAX_DEPTH):
            driver = self.drivers.get(net)
            if driver is None:
                return "other", f"undriven net {net}", inversions
            name, pin = driver
            if name == "port":
                return "port", pin, inversions
            master, pins = self.instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                return "flop", name, inversions
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = pins.get("A")
            elif through_gates and CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return "other", f"{master} {name}", inversions
            if net is None:
                return "other", f"{master} {name} with an open input", inversions
        return "other", f"more than {MAX_DEPTH} cells behind {net}", inversions

    def scan_flops(self):
        return [name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)]


def trace_chains(netlist, chain_count):
    """Walk every chain back from scan_out[i] to scan_in[i]; returns the chains and a list of faults."""
    chains = {}
    faults = []
    for chain in range(chain_count):
        out_port = f"scan_out[{chain}]"
        if netlist.ports.get(out_port) != "output":
            faults.append(f"chain {chain}: no output port {out_port}")
            continue
        flops = []
        inversions = 0
        seen = set()
        kind, name, count = netlist.trace_back(out_port)
        inversions += count
        while kind == "flop":
            if name in seen:
                kind, name = "other", f"a loop at {name}"
                break
            seen.add(name)
            flops.append(name)
            inversions += 1
            master, pins = netlist.instances[name]
            if "SI" not in pins:
                kind, name = "other", f"{name} with an open SI pin"
                break
            kind, name, count = netlist.trace_back(pins["SI"])
            inversions += count
        if kind == "port" and name == f"scan_in[{chain}]":
            flops.reverse()
            chains[chain] = {"flops": flops, "inversions": inversions}
        else:
            faults.append(f"chain {chain}: the walk back from {out_port} ends at {name} after {len(flops)} flops")
    return chains, faults


def check_enables_and_clocks(netlist, chains):
    faults = []
    for chain, record in chains.items():
        clocks = set()
        for flop in record["flops"]:
            master, pins = netlist.instances[flop]
            kind, name, inversions = netlist.trace_back(pins.get("SE"))
            if kind != "port" or name != "scan_en" or inversions % 2:
                faults.append(f"chain {chain}: SE of {flop} comes from {name}, not from scan_en")
            kind, name, _ = netlist.trace_back(pins.get("CLK"), through_gates=True)
            clocks.add(name if kind == "port" else "other")
        record["clocks"] = sorted(clocks)
        if len(clocks) != 1 or "other" in clocks:
            faults.append(f"chain {chain}: flops clocked from {', '.join(sorted(clocks))}")
    return faults


# CHAIN ORDER FILE

def read_order(path):
    order = defaultdict(list)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["chain", "position", "instance", "clock", "inversions"]
        if reader.fieldnames != expected:
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for line, row in enumerate(reader, start=2):
            try:
                chain, position, inversions = int(row["chain"]), int(row["position"]), int(row["inversions"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}:{line}: cannot read {row}")
            if position != len(order[chain]):
                raise CheckError(f"{path}:{line}: chain {chain} position {position} out of order")
            order[chain].append((row["instance"], row["clock"], inversions))
    if not order:
        raise CheckError(f"{path}: no chains")
    return dict(order)


def compare(chains, order):
    faults = []
    for chain in sorted(set(chains) | set(order)):
        if chain not in order:
            faults.append(f"chain {chain}: in the netlist, not in the order file")
            continue
        if chain not in chains:
            continue
        listed = [instance for instance, _, _ in order[chain]]
        traced = chains[chain]["flops"]
        if listed != traced:
            first = next((index for index, pair in enumerate(zip(listed, traced)) if pair[0] != pair[1]),
                         min(len(listed), len(traced)))
            faults.append(f"chain {chain}: order file lists {len(listed)} flops, netlist has {len(traced)}, "
                          f"first difference at position {first}")
        clocks = {clock for _, clock, _ in order[chain]}
        if clocks != set(chains[chain]["clocks"]):
            faults.append(f"chain {chain}: order file gives clock {sorted(clocks)}, netlist {chains[chain]['clocks']}")
        if order[chain][-1][2] % 2 != chains[chain]["inversions"] % 2:
            faults.append(f"chain {chain}: order file gives {order[chain][-1][2]} inversions, netlist "
                          f"{chains[chain]['inversions']}, which differ in parity")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order file of the layout flow (csv)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file for the shift testbench: lengths and parities")
    args = parser.parse_args()

    try:
        order = read_order(args.order)
        netlist = Netlist(args.netlist)
    except (OSError, CheckError) as error:
        print(f"FAIL {error}")
        return 1

    # The testbench takes the chains as the order file gives them, so that a netlist that departs from
    # it fails in simulation too.
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(order)}\n")
        for chain, rows in sorted(order.items()):
            handle.write(f"+length{chain}={len(rows)} +invert{chain}={rows[-1][2] % 2}\n")

    faults = []
    if sorted(order) != list(range(args.chains)):
        faults.append(f"order file has chains {sorted(order)}, expected 0 to {args.chains - 1}")
    chains, trace_faults = trace_chains(netlist, args.chains)
    faults += trace_faults
    faults += check_enables_and_clocks(netlist, chains)
    faults += compare(chains, order)

    on_chains = sum(len(record["flops"]) for record in chains.values())
    flops = netlist.scan_flops()
    if len(chains) == args.chains and on_chains != len(flops):
        faults.append(f"{len(flops)} scan flops in the netlist, {on_chains} on chains")

    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'inversions':>10} {'listed':>6}")
    for chain in range(args.chains):
        record = chains.get(chain)
        listed = len(order.get(chain, []))
        if record:
            print(f"{chain:>5} {','.join(record['clocks']):>6} {len(record['flops']):>6} "
                  f"{record['inversions']:>10} {listed:>6}")
        else:
            print(f"{chain:>5} {'-':>6} {'-':>6} {'-':>10} {listed:>6}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {args.chains} chains traced from scan_in to scan_out, {on_chains} scan flops, as the order file lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())

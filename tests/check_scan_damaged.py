#!/usr/bin/env python3
"""Run the scan shift check on damaged copies of the routed netlist and of the chain order file.

Each damaged copy must fail both in the chain trace and in the shift simulation, on the chain that was damaged,
and the intact copy must pass."""

import argparse
import csv
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_order(path):
    chains = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            chains[int(row["chain"])].append(row["instance"])
    return chains


def net_text(net):
    # An escaped name ends at white space
    return f"{net} " if net.startswith("\\") else net


def instance_span(netlist, name):
    match = re.search(r"\n (\S+) \\?" + re.escape(name) + r" +\((.*?)\);", netlist, re.S)
    if not match:
        raise RuntimeError(f"instance {name} not found in the netlist")
    return match


def set_pin(netlist, name, pin, net):
    """Connect a pin of an instance to another net; returns the new text and the net it had."""
    match = instance_span(netlist, name)
    body = match.group(2)
    old = re.search(r"\." + pin + r"\(([^()]*?)\s*\)", body)
    if not old:
        raise RuntimeError(f"{name} has no pin {pin}")
    body = body[:old.start()] + f".{pin}({net_text(net)})" + body[old.end():]
    return netlist[:match.start(2)] + body + netlist[match.end(2):], old.group(1)


def pin_net(netlist, name, pin):
    body = instance_span(netlist, name).group(2)
    return re.search(r"\." + pin + r"\(([^()]*?)\s*\)", body).group(1)


def add_cells(netlist, text):
    end = netlist.rindex("endmodule")
    return netlist[:end] + text + netlist[end:]


# DAMAGES
# Each returns the damaged netlist and order file, and the chain that must fail.

def open_link(netlist, order, chains):
    """The SI pin of a flop in the middle of chain 3 is left open."""
    flop = chains[3][len(chains[3]) // 2]
    netlist, _ = set_pin(netlist, flop, "SI", "")
    return netlist, order, 3


def skipped_flop(netlist, order, chains):
    """The link into a flop of chain 5 bypasses the flop before it, so the chain is one flop short."""
    skipped, next_flop = chains[5][100], chains[5][101]
    netlist, _ = set_pin(netlist, next_flop, "SI", pin_net(netlist, skipped, "SI"))
    return netlist, order, 5


def inverted_link(netlist, order, chains):
    """An inverter is put into one link of chain 1, so the chain's parity is wrong."""
    flop = chains[1][50]
    netlist, old = set_pin(netlist, flop, "SI", "scan_damage_n")
    netlist = add_cells(netlist, f" wire scan_damage_n;\n INVx1_ASAP7_75t_R scan_damage_inv (.A({net_text(old)}), .Y(scan_damage_n));\n")
    return netlist, order, 1


def crossed_chains(netlist, order, chains):
    """The first flops of chains 2 and 4 take each other's scan input."""
    first_two, first_four = chains[2][0], chains[4][0]
    netlist, net_two = set_pin(netlist, first_two, "SI", "scan_damage_placeholder")
    netlist, net_four = set_pin(netlist, first_four, "SI", net_two)
    netlist, _ = set_pin(netlist, first_two, "SI", net_four)
    return netlist, order, 2


def short_order(netlist, order, chains):
    """The order file loses the last flop of chain 6."""
    lines = order.splitlines(keepends=True)
    last = max(index for index, line in enumerate(lines) if line.startswith("6,"))
    return netlist, "".join(lines[:last] + lines[last + 1:]), 6


DAMAGES = [open_link, skipped_flop, inverted_link, crossed_chains, short_order]


# RUNS

def run_check(netlist, order, work):
    result = subprocess.run(["make", "--no-print-directory", "check-scan", f"SCAN_NETLIST={netlist}",
                             f"SCAN_ORDER={order}", f"SCAN_DIR={work}"], cwd=ROOT, capture_output=True, text=True)
    trace = (work / "trace.log").read_text() if (work / "trace.log").exists() else ""
    shift = (work / "shift.log").read_text() if (work / "shift.log").exists() else ""
    return result.returncode, trace, shift


def failed_chains(shift):
    failed = set()
    for match in re.finditer(r"^\s*(\d+)\s+\d+\s+\d+\s+(\d+)\s+(\d+)\s+(\d+)\s*$", shift, re.M):
        chain, compared, mismatches, unknown = map(int, match.groups())
        if mismatches or unknown:
            failed.add(chain)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Every run, the intact one too, reads copies in the work folder, so that the check runs on one
    # consistent pair of files and make never rebuilds the layout for it.
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    intact = work / "intact"
    intact.mkdir(parents=True)
    shutil.copy(args.netlist, intact / "final.v")
    shutil.copy(args.order, intact / "scan_chains.csv")
    netlist_text = (intact / "final.v").read_text()
    order_text = (intact / "scan_chains.csv").read_text()
    chains = read_order(intact / "scan_chains.csv")

    passed = failed = 0
    code, trace, shift = run_check(intact / "final.v", intact / "scan_chains.csv", intact)
    if code == 0 and "SCAN PASS" in shift:
        print("PASS intact netlist passes")
        passed += 1
    else:
        print(f"FAIL intact netlist fails (exit {code})")
        failed += 1

    for damage in DAMAGES:
        folder = work / damage.__name__
        folder.mkdir(parents=True)
        try:
            damaged_netlist, damaged_order, chain = damage(netlist_text, order_text, chains)
        except (RuntimeError, AttributeError, IndexError) as error:
            print(f"FAIL {damage.__name__}: cannot damage the netlist: {error}")
            failed += 1
            continue
        (folder / "final.v").write_text(damaged_netlist)
        (folder / "scan_chains.csv").write_text(damaged_order)
        code, trace, shift = run_check(folder / "final.v", folder / "scan_chains.csv", folder)
        trace_fault = re.search(rf"^FAIL chain {chain}: .*$", trace, re.M)
        shift_chains = failed_chains(shift)
        if code != 0 and trace_fault and chain in shift_chains and "SCAN FAIL" in shift:
            print(f"PASS {damage.__name__} fails: trace '{trace_fault.group(0)[5:]}', "
                  f"shift fails on chains {sorted(shift_chains)}")
            passed += 1
        else:
            print(f"FAIL {damage.__name__} not caught on chain {chain}: exit {code}, "
                  f"trace fault {bool(trace_fault)}, shift fails on chains {sorted(shift_chains)}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Feed the spare cell check damaged copies of the routed layout: each damage must make its own item fail."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_spares.py"


# DEF EDITS

def split_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return text[:start], text[start:end], text[end:]


def net_holding(nets, terminal):
    """Name of the net whose connections hold the terminal, as written in the DEF."""
    match = re.search(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*?)\s+" + re.escape(terminal), nets, re.M)
    if not match:
        raise RuntimeError(f"no net holds {terminal}")
    return match.group(1)


def remove_terminal(nets, terminal):
    if nets.count(terminal) != 1:
        raise RuntimeError(f"{terminal} found {nets.count(terminal)} times")
    return nets.replace(" " + terminal, "", 1)


def add_terminal(nets, net, terminal):
    return re.sub(rf"(^\s*- {re.escape(net)})( )", lambda match: f"{match.group(1)} {terminal}{match.group(2)}", nets,
                  count=1, flags=re.M)


def move_terminal(text, terminal, net):
    head, nets, tail = split_nets(text)
    nets = add_terminal(remove_terminal(nets, terminal), net, terminal)
    return head + nets + tail


def shift_cell(text, name, dx):
    pattern = rf"(^\s*- {re.escape(name)} \S+ .*?\+ FIXED \( )(-?\d+)"
    if not re.search(pattern, text, re.M):
        raise RuntimeError(f"no FIXED cell {name}")
    return re.sub(pattern, lambda match: match.group(1) + str(int(match.group(2)) + dx), text, count=1, flags=re.M)


TAKEN = set()


def first_spare(text, kind, flop_group=False):
    """A spare cell of the given kind that no fix has taken, from a group with a flop if asked."""
    names = re.findall(rf"^\s*- (spare_\w+?_\d+)_{kind} ", text, re.M)
    for prefix in names:
        if f"{prefix}_{kind}" in TAKEN:
            continue
        if not flop_group or re.search(rf"^\s*- {prefix}_flop ", text, re.M):
            return f"{prefix}_{kind}"
    raise RuntimeError(f"no spare {kind}")


# DAMAGES
# Each returns the damaged DEF and the item of the check that must fail.

def spare_removed(text):
    """A spare NAND2 is deleted from the components and its nets."""
    name = first_spare(text, "nand2")
    text, count = re.subn(rf"^\s*- {name} .*?;\n", "", text, count=1, flags=re.M)
    total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total - count} ;", text, count=1, flags=re.M)
    head, nets, tail = split_nets(text)
    nets = re.sub(rf" \( {name} \w+ \)", "", nets)
    return head + nets + tail, "spares.placement"


def spare_moved(text):
    """A spare XOR2 is moved four sites east."""
    return shift_cell(text, first_spare(text, "xor2"), 4 * 54), "spares.placement"


def input_on_functional_net(text):
    """One input of a spare NOR2 is taken off its tie net and put on a net driven by a functional flop."""
    gate = first_spare(text, "nor2")
    _, nets, _ = split_nets(text)
    functional = re.search(r"^\s*- (\S+) \( (?!spare_)\S+ QN \)", nets, re.M).group(1)
    return move_terminal(text, f"( {gate} B )", functional), "spares.gate_inputs"


def output_connected(text):
    """The D input of a functional flop is taken from its net and driven by a spare inverter."""
    inverter = first_spare(text, "inv")
    head, nets, tail = split_nets(text)
    flop = re.search(r"\( (u_merge\.\S+) D \)", nets).group(1)
    nets = remove_terminal(nets, f"( {flop} D )")
    nets = re.sub(r"^NETS (\d+) ;\n", lambda match: f"NETS {int(match.group(1)) + 1} ;\n"
                  f"    - spare_damage ( {inverter} Y ) ( {flop} D ) + USE SIGNAL ;\n", nets, count=1, flags=re.M)
    return head + nets + tail, "spares.gate_outputs"


def revision_pair_apart(text):
    """The low tie cell of revision bit 3 is moved two sites away from its high twin."""
    return shift_cell(text, r"u_regport.u_revision.g_bit\[3\].u_low", 2 * 54), "revision.bit3"


def flop_off_chain(text):
    """The chain bypasses a spare flop: what its QN drove moves to the net at its SI."""
    flop = first_spare(text, "flop")
    head, nets, tail = split_nets(text)
    output = net_holding(nets, f"( {flop} QN )")
    chain_in = net_holding(nets, f"( {flop} SI )")
    statement = re.search(rf"^\s*- {re.escape(output)} ((?:\( \S+ \S+ \)\s*)+)", nets, re.M).group(1)
    for terminal in re.findall(r"\( \S+ \S+ \)", statement):
        if terminal != f"( {flop} QN )":
            nets = add_terminal(remove_terminal(nets, terminal), chain_in, terminal)
    return head + nets + tail, f"spares.flop.{flop}"


def taken_gate_unlisted(text):
    """A gate that a fix took is left out of the change list: the check must see a spare in use that is not listed."""
    if not CHANGES:
        raise RuntimeError("no change list")
    gate = next(name for name in sorted(TAKEN) if not name.endswith("_flop"))
    lines = [line for line in CHANGES.splitlines(keepends=True) if f",{gate}," not in line]
    return text, "spares.gate_inputs", "".join(lines)


DAMAGES = [spare_removed, spare_moved, input_on_functional_net, output_connected, revision_pair_apart, flop_off_chain]
CHANGE_DAMAGES = [taken_gate_unlisted]
CHANGES = ""


# RUNS

def run(settings, routed, spares, changes=None):
    command = [sys.executable, str(CHECK), "--settings", settings, "--routed", routed, "--spares", spares]
    if changes:
        command += ["--changes", changes]
    result = subprocess.run(command, capture_output=True, text=True)
    found = {match.group(2): (match.group(1), match.group(3))
             for match in re.finditer(r"^(PASS|FAIL) (\S+): (.*)$", result.stdout, re.M)}
    return result.returncode, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout")
    parser.add_argument("--spares", required=True, help="spare cell list of the layout flow (csv)")
    parser.add_argument("--changes", help="change list of a fix in metal (csv)")
    args = parser.parse_args()

    global CHANGES
    if args.changes:
        CHANGES = Path(args.changes).read_text()
        TAKEN.update(re.findall(r"^use,(\S+?),", CHANGES, re.M))

    passed = failed = 0

    def expect(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    # An item that already fails on the intact layout proves nothing when its damage fails it, so each damage needs
    # its item to pass there first.
    routed = Path(args.routed).read_text()
    _, intact = run(args.settings, args.routed, args.spares, args.changes)
    failing = sorted(name for name, (state, _) in intact.items() if state == "FAIL")
    print(f"NOTE intact layout: {len(intact) - len(failing)} items pass, failing: {', '.join(failing) or 'none'}")
    with tempfile.TemporaryDirectory() as scratch:
        for damage in DAMAGES + (CHANGE_DAMAGES if args.changes else []):
            changes = args.changes
            try:
                text, item, *damaged_changes = damage(routed)
            except (RuntimeError, AttributeError) as error:
                expect(f"damaged.{damage.__name__}", False, f"the damage could not be made: {error}")
                continue
            if damaged_changes:
                changes = str(Path(scratch) / f"{damage.__name__}.csv")
                Path(changes).write_text(damaged_changes[0])
            if text == routed and not damaged_changes:
                expect(f"damaged.{damage.__name__}", False, "the damage found nothing to change")
                continue
            before = intact.get(item, ("missing", ""))[0]
            path = Path(scratch) / f"{damage.__name__}.def"
            path.write_text(text)
            code, found = run(args.settings, str(path), args.spares, changes)
            state, detail = found.get(item, ("missing", ""))
            expect(f"damaged.{damage.__name__}", before == "PASS" and code != 0 and state == "FAIL",
                   f"{item} {before} intact, {state} damaged: {detail[:140]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

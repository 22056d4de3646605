#!/usr/bin/env python3
"""Splice the wiring of the nets that a metal-only ECO routed into the edited DEF, leaving every other line as it was."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\s*\n(.*?)^END NETS\s*$", text, re.M | re.S)
    if not match:
        raise SpliceError(f"{path}: no NETS section")
    return match


def net_entries(body):
    """Each net's whole entry, from its '- name' line to the line that ends it, by name without escapes."""
    entries = {}
    order = []
    for entry in re.finditer(r"^    - (\S+) .*?;\s*$\n?", body, re.M | re.S):
        name = entry.group(1).replace("\\", "")
        entries[name] = entry.group(0)
        order.append(name)
    return entries, order


def vias(text):
    match = re.search(r"^VIAS \d+ ;\s*\n(.*?)^END VIAS\s*$", text, re.M | re.S)
    return set(re.findall(r"^\s*- (\S+)", match.group(1), re.M)) if match else set()


def connections(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF after the netlist edit, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the touched nets")
    parser.add_argument("--touched", required=True, help="list of the touched nets, with their kind")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.edited) as handle:
            edited = handle.read()
        with open(args.routed) as handle:
            routed = handle.read()
        # name, kind (cut, extended or new) and the pins that an extended net gains
        with open(args.touched) as handle:
            kinds = dict(line.split()[:2] for line in handle if line.strip())
        touched = list(kinds)

        edited_match = nets_section(edited, args.edited)
        edited_nets, order = net_entries(edited_match.group(2))
        if len(order) != int(edited_match.group(1)):
            raise SpliceError(f"{args.edited}: {len(order)} nets read of {edited_match.group(1)}")
        routed_nets, _ = net_entries(nets_section(routed, args.routed).group(2))

        missing_vias = set()
        wired = 0
        for name in touched:
            if name not in edited_nets or name not in routed_nets:
                raise SpliceError(f"touched net {name} is not in both DEF files")
            if "+ ROUTED" in edited_nets[name] and kinds[name] != "extended":
                raise SpliceError(f"touched net {name} still has wiring in {args.edited}")
            if connections(edited_nets[name]) != connections(routed_nets[name]):
                raise SpliceError(f"touched net {name} has other pins in {args.routed}")
            wiring = routed_nets[name]
            if "+ ROUTED" in wiring:
                wired += 1
                used = set(re.findall(r"\)\s+(\S+)\s*(?=\n|$)", wiring.split("+ ROUTED", 1)[1], re.M))
                missing_vias |= {via for via in used if not via.startswith("RECT") and via != "*"}
            edited_nets[name] = wiring
        # Vias of the technology LEF need no definition; those that the scratch DEF defines must be in the edited one.
        missing_vias &= vias(routed) - vias(edited)
        if missing_vias:
            raise SpliceError(f"the routed nets use vias that the edited DEF does not define: {sorted(missing_vias)}")

        body = "".join(edited_nets[name] for name in order)
        text = edited[:edited_match.start(2)] + body + edited[edited_match.end(2):]
        with open(args.out, "w") as handle:
            handle.write(text)
    except (SpliceError, OSError) as error:
        print(f"FAIL splice: {error}")
        return 1
    print(f"ECO splice: {wired} of {len(touched)} touched nets wired, {len(order) - len(touched)} nets kept as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())

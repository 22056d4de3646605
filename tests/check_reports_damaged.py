#!/usr/bin/env python3
"""Feed the hand-off reports damaged inputs: each damage must make its report's check fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRITER = ROOT / "scripts" / "handoff_reports.py"
TIMING = ROOT / "scripts" / "handoff_timing.tcl"
REPORTS = ("knn_scorer_stage_slack.rpt", "knn_scorer_fanout.rpt", "knn_scorer_margins.rpt")
OVERLOAD = 30
SLOW_LANE_DERATE = 1.30

sys.path.insert(0, str(ROOT / "scripts"))
from handoff_reports import PATH_TITLES, SRAM_TITLES, STAGE_TITLE, load_pins  # noqa: E402
from check_floorplan import read_def, read_lef_macros, read_settings  # noqa: E402
from check_layout import LEF_FILES  # noqa: E402

SECTION_TITLES = {STAGE_TITLE, *SRAM_TITLES.values(), *PATH_TITLES.values()}


def run(command, **options):
    result = subprocess.run([str(item) for item in command], capture_output=True, text=True, cwd=ROOT, **options)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return {match.group(2): (match.group(1), match.group(3))
            for match in re.finditer(r"^(PASS|FAIL) (\S+): (.*)$", output, re.M)}


# DEF AND CHAIN DAMAGES

def overload_flop(text, flop, loads):
    """D pins of other flops move onto the output net of flop until it drives exactly OVERLOAD loads."""
    head, nets = text[:text.index("\nNETS ")], text[text.index("\nNETS "):]
    driven = None
    # A net's connections may run over several lines, up to its first option or its end.
    for match in re.finditer(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", nets):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin == "QN" and inst.replace("\\", "") == flop:
                driven = match.group(1)
    if driven is None:
        raise RuntimeError(f"no output net of {flop} in the DEF")
    reached = {inst for inst, _, _ in loads} | {flop}
    wanted = OVERLOAD - len(loads)
    moved = []

    def take(match):
        if len(moved) < wanted and match.group(1).replace("\\", "") not in reached:
            moved.append(match.group(0))
            return ""
        return match.group(0)
    nets = re.sub(r" \( (\S+) D \)", take, nets)
    nets = re.sub(rf"(\n\s*- {re.escape(driven)})( )", lambda match: match.group(1) + "".join(moved) + match.group(2),
                  nets, count=1)
    if len(moved) != wanted:
        raise RuntimeError(f"only {len(moved)} data pins could be moved")
    return head + nets


def drop_from_chains(text, prefix):
    header, *rows = text.splitlines(keepends=True)
    column = header.split(",").index("instance")
    kept = [row for row in rows if not row.split(",")[column].startswith(prefix)]
    if len(kept) == len(rows):
        raise RuntimeError(f"no scan flop named {prefix}")
    return header + "".join(kept)


# REPORT DAMAGES

def drop_section(text, title):
    """The lines from the section's title up to the next title or the verdict go."""
    lines = text.splitlines(keepends=True)
    stripped = [line.rstrip("\n") for line in lines]
    start = stripped.index(title)
    end = next(index for index in range(start + 1, len(lines))
               if stripped[index] in SECTION_TITLES or stripped[index].startswith(("PASS ", "FAIL ")))
    return "".join(lines[:start] + lines[end:])


def cut_paths(text):
    """The path report stops halfway through its first path."""
    first = text.index("data arrival time")
    return text[:first] + "   12.345   junk  \n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--views", required=True, help="folder of the intact reports")
    parser.add_argument("--run", required=True, help="folder of the intact timing sessions")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    passed = failed = 0

    def expect(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} damaged.{name}: {detail[:240]}")
        passed += ok
        failed += not ok

    views, runs = Path(args.views), Path(args.run)
    code, output = run([sys.executable, WRITER, "check", "--views", views])
    intact = ", ".join(f"{name} {state}" for name, (state, _) in sorted(verdicts(output).items()))
    print(f"NOTE intact reports: {intact}")

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        def damaged_views(name):
            folder = scratch / name
            folder.mkdir()
            for report in REPORTS:
                shutil.copy(views / report, folder / report)
            return folder

        def check(folder, verdict_name):
            code, output = run([sys.executable, WRITER, "check", "--views", folder])
            state, detail = verdicts(output).get(f"reports.{verdict_name}", ("missing", ""))
            return code != 0 and state == "FAIL", f"{verdict_name} {state}: {detail}"

        # A flop with 30 loads
        settings = read_settings(args.settings)
        macros = read_lef_macros([os.path.join(settings["platform_dir"], path) for path in LEF_FILES])
        loads = load_pins(read_def(args.routed), macros)
        flop = max(sorted(loads), key=lambda name: len(loads[name]))
        folder = damaged_views("overload")
        routed = folder / "routed.def"
        routed.write_text(overload_flop(Path(args.routed).read_text(), flop, loads[flop]))
        code, output = run([sys.executable, WRITER, "fanout", "--settings", args.settings, "--routed", routed,
                            "--chains", args.chains, "--out", folder / REPORTS[1]])
        ok, detail = check(folder, "fanout")
        top = re.search(r"^\s+1\s+(\d+)\s.*\s(\S+)$", (folder / REPORTS[1]).read_text(), re.M)
        ok = ok and bool(top) and top.group(2) == flop and int(top.group(1)) == OVERLOAD
        expect("overload_flop", ok, f"{flop} at {top.group(1) if top else '?'} loads; {detail}")

        # A register copy off the scan chains
        folder = damaged_views("off_chain")
        chains = folder / "chains.csv"
        chains.write_text(drop_from_chains(Path(args.chains).read_text(), "u_input.issuing_address$"))
        code, output = run([sys.executable, WRITER, "fanout", "--settings", args.settings, "--routed", args.routed,
                            "--chains", chains, "--out", folder / REPORTS[1]])
        ok, detail = check(folder, "fanout")
        expect("copy_off_chain", ok and "off the scan chains" in detail, detail)

        # Lane 0 slowed by a cell derate in a copy of the constraints, so its stages fall behind the others
        folder = damaged_views("slow_lane")
        sdc = folder / "slow_lane.sdc"
        lane = "[get_cells -hierarchical g_lane?0?.u_lane.*]"
        derate = f"set_timing_derate -late {SLOW_LANE_DERATE} -cell_delay {lane}"
        sdc.write_text(Path(args.sdc).read_text() + f"\n{derate}\n")
        session = folder / "run"
        environment = dict(os.environ, LAYOUT_NETLIST=args.netlist, LAYOUT_SPEF=args.spef, SDC_FILE=str(sdc),
                           CORNER="SS", MODE="func", REPORT_DIR=str(session))
        code, output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", TIMING], env=environment)
        if code != 0:
            expect("slow_lane", False, f"timing session failed: {output.strip().splitlines()[-1:]}")
        else:
            for name in ("FF_func", "FF_shift"):
                shutil.copy(runs / f"{name}.tsv", session / f"{name}.tsv")
                shutil.copy(runs / f"{name}_paths.rpt", session / f"{name}_paths.rpt")
            run([sys.executable, WRITER, "stage", "--slow", session / "SS_func.tsv", "--fast", session / "FF_func.tsv",
                 "--netlist", args.netlist, "--spef", args.spef, "--sdc", sdc, "--out", folder / REPORTS[0]])
            run([sys.executable, WRITER, "margins", "--session", session / "SS_func.tsv", "--session",
                 session / "FF_func.tsv", "--session", session / "FF_shift.tsv", "--netlist", args.netlist,
                 "--spef", args.spef, "--sdc", sdc, "--out", folder / REPORTS[2]])
            ok, detail = check(folder, "stage_balance")
            spread = re.search(r"spread ([\d.]+) ps", detail)
            expect("slow_lane", ok and bool(spread) and float(spread.group(1)) > 140, detail)
            ok, detail = check(folder, "margins")
            expect("slow_lane_margins", ok, detail)

        # A report without one of its sections
        folder = damaged_views("no_section")
        report = folder / REPORTS[0]
        report.write_text(drop_section(report.read_text(), "SRAM CLOCKING (FF, func)"))
        ok, detail = check(folder, "stage_balance")
        expect("missing_section", ok and "no section" in detail, detail)

        # A path report cut short
        folder = damaged_views("cut_paths")
        session = folder / "run"
        shutil.copytree(runs, session)
        paths = session / "SS_func_paths.rpt"
        paths.write_text(cut_paths(paths.read_text()))
        (folder / REPORTS[2]).unlink()
        code, output = run([sys.executable, WRITER, "margins", "--session", session / "SS_func.tsv", "--session",
                            session / "FF_func.tsv", "--session", session / "FF_shift.tsv", "--netlist", args.netlist,
                            "--spef", args.spef, "--sdc", args.sdc, "--out", folder / REPORTS[2]])
        written = (folder / REPORTS[2]).exists()
        ok, detail = check(folder, "margins")
        expect("cut_paths", code != 0 and not written and ok,
               f"writer exit {code}, {output.strip().splitlines()[-1][:120] if output.strip() else ''}; {detail}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

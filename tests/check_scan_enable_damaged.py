#!/usr/bin/env python3
"""Feed the scan enable report damaged inputs: each must make the report fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMING = ROOT / "scripts" / "scan_enable_timing.tcl"
WRITER = ROOT / "scripts" / "handoff_reports.py"


def time_tree(netlist, spef, sdc, corner, folder):
    environment = dict(os.environ, LAYOUT_NETLIST=str(netlist), LAYOUT_SPEF=str(spef), SDC_FILE=str(sdc),
                       CORNER=corner, REPORT_DIR=str(folder))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TIMING)], env=environment,
                            capture_output=True, text=True, cwd=ROOT)
    (folder / f"scan_enable_{corner}.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0 and (folder / f"scan_enable_{corner}.tsv").is_file()


def write_report(slow, fast, args, out):
    result = subprocess.run([sys.executable, str(WRITER), "scan-enable", "--slow", str(slow), "--fast", str(fast),
                             "--netlist", args.netlist, "--spef", args.spef, "--sdc", args.sdc, "--out", str(out)],
                            capture_output=True, text=True)
    last = out.read_text().splitlines()[-1] if out.is_file() else ""
    return result.returncode, last, result.stderr.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the report's timing sessions")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="shift constraints without the port drivers")
    args = parser.parse_args()

    passed = failed = 0

    def expect(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    slow, fast = Path(args.run) / "scan_enable_SS.tsv", Path(args.run) / "scan_enable_FF.tsv"
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        code, last, _ = write_report(slow, fast, args, scratch / "intact.rpt")
        expect("intact", code == 0 and last.startswith("PASS scan enable tree"), last[:140])

        # One scan flop's SE tied high, off the tree
        netlist = Path(args.netlist).read_text()
        damaged, count = re.subn(r"(SDFH\w+ \S+ \((?:[^;]*?\n)*?\s*\.SE\()scan_en_net_\d+_\d+\)", r"\g<1>1'b1)", netlist,
                                 count=1)
        (scratch / "tied.v").write_text(damaged)
        timed = count == 1 and time_tree(scratch / "tied.v", args.spef, args.sdc, "SS", scratch)
        code, last, _ = write_report(scratch / "scan_enable_SS.tsv", fast, args, scratch / "tied.rpt")
        expect("damaged.se_tied", timed and last.startswith("FAIL") and "off the tree" in last,
               last[:140] if timed else "the damage found nothing to change, or the session failed")

        # A session without its clock gates
        lines = [line for line in fast.read_text().splitlines(keepends=True) if not line.startswith("sinks\tgate")]
        (scratch / "cut.tsv").write_text("".join(lines))
        code, last, error = write_report(slow, scratch / "cut.tsv", args, scratch / "cut.rpt")
        expect("damaged.session_cut", code != 0, error.splitlines()[-1][:140] if error else f"exit {code}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

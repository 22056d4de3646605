#!/usr/bin/env python3
"""Run the four-state reset check on damaged copies of the RTL and of the routed netlist.

Each damaged copy must fail with the damaged output named as unknown, and the intact copies must pass."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_scan_chains import Netlist  # noqa: E402


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise RuntimeError(f"{where}: '{old.strip()}' found {text.count(old)} times")
    return text.replace(old, new)


# RTL DAMAGES
# Each takes the RTL files (path to text), changes one, and returns the output that must go unknown.

def pix_ready_reset(files):
    """pix_ready no longer waits for the core reset to be released."""
    path = "rtl/knn_input.sv"
    files[path] = replace_once(files[path], "pix_ready <= core_released & ", "pix_ready <= ", path)
    return "pix_ready"


def bresp_reset(files):
    """The write response code loses its reset."""
    path = "rtl/knn_regport.sv"
    files[path] = replace_once(files[path], "    if (axi_reset[16])\n      s_axi_bresp <= OKAY;\n    else if",
                               "    if", path)
    return "s_axi_bresp"


RTL_DAMAGES = [pix_ready_reset, bresp_reset]


# NETLIST DAMAGES

def score_valid_open(netlist_path):
    """The D pin of the flop behind score_valid is left open."""
    netlist = Netlist(netlist_path)
    kind, flop, _ = netlist.trace_back("score_valid")
    if kind != "flop":
        raise RuntimeError(f"score_valid is driven by {flop}, not by a flop")
    text = Path(netlist_path).read_text()
    match = re.search(r"\n (\S+) \\?" + re.escape(flop) + r" +\((.*?)\);", text, re.S)
    body = re.sub(r"\.D\(([^()]*?)\s*\)", ".D(reset_damage_open)", match.group(2), count=1)
    text = text[:match.start(2)] + body + text[match.end(2):]
    end = text.rindex("endmodule")
    return text[:end] + " wire reset_damage_open;\n" + text[end:], "score_valid"


NETLIST_DAMAGES = [score_valid_open]


# RUNS

def run_check(target, variables, folder):
    result = subprocess.run(["make", "--no-print-directory", target, f"RESET_X_DIR={folder}"] + variables,
                            cwd=ROOT, capture_output=True, text=True)
    log = folder / ("rtl.log" if target.endswith("rtl") else "netlist.log")
    return result.returncode, log.read_text() if log.exists() else ""


def judge(name, code, log, port):
    unknown = re.search(rf"^{port} is \S*[xz]\S* after clk edge \d+$", log, re.M)
    if code != 0 and unknown and "RESET-X FAIL" in log:
        print(f"PASS {name} fails: '{unknown.group(0)}'")
        return True
    print(f"FAIL {name} not caught: exit {code}, {port} unknown {bool(unknown)}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    rtl_paths = json.loads((ROOT / "design.json").read_text())["files"]
    passed = failed = 0

    # Intact RTL and netlist; the netlist is copied, so that make never rebuilds the layout for it
    intact = work / "intact"
    intact.mkdir(parents=True)
    shutil.copy(args.netlist, intact / "final.v")
    for target, variables in (("check-reset-x-rtl", []),
                              ("check-reset-x-netlist", [f"RESET_X_NETLIST={intact / 'final.v'}"])):
        code, log = run_check(target, variables, intact)
        if code == 0 and "RESET-X PASS" in log:
            print(f"PASS intact {target[14:]} passes")
            passed += 1
        else:
            print(f"FAIL intact {target[14:]} fails (exit {code})")
            failed += 1

    for damage in RTL_DAMAGES:
        folder = work / damage.__name__
        files = {path: (ROOT / path).read_text() for path in rtl_paths}
        try:
            port = damage(files)
        except RuntimeError as error:
            print(f"FAIL {damage.__name__}: cannot damage the RTL: {error}")
            failed += 1
            continue
        for path, text in files.items():
            (folder / path).parent.mkdir(parents=True, exist_ok=True)
            (folder / path).write_text(text)
        copies = " ".join(str(folder / path) for path in rtl_paths)
        code, log = run_check("check-reset-x-rtl", [f"RESET_X_RTL={copies}"], folder)
        if judge(damage.__name__, code, log, port):
            passed += 1
        else:
            failed += 1

    for damage in NETLIST_DAMAGES:
        folder = work / damage.__name__
        folder.mkdir(parents=True)
        try:
            text, port = damage(intact / "final.v")
        except (RuntimeError, AttributeError) as error:
            print(f"FAIL {damage.__name__}: cannot damage the netlist: {error}")
            failed += 1
            continue
        (folder / "final.v").write_text(text)
        code, log = run_check("check-reset-x-netlist", [f"RESET_X_NETLIST={folder / 'final.v'}"], folder)
        if judge(damage.__name__, code, log, port):
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

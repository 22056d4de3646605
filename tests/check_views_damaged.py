#!/usr/bin/env python3
"""Feed the views check damaged copies of the hand-off views: each damage must make its own check fail."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK_VIEWS = ROOT / "scripts" / "check_views.py"
SCAN_PORT_TIMING = ROOT / "scripts" / "scan_port_timing.tcl"
SCAN_PORT_INPUTS = ("knn_scorer.v", "knn_scorer.spef", "knn_scorer_shift.sdc")
LARGE_FILES = ("knn_scorer.spef", "knn_scorer.gds")
ROUTED_LINK = "routed.def"


# DAMAGES

def lef_pin_gone(views):
    """The abstract loses the pin of score_flag."""
    path = views / "knn_scorer.lef"
    text, count = re.subn(r"^  PIN score_flag\n.*?^  END score_flag\n", "", path.read_text(), flags=re.M | re.S)
    path.write_text(text)
    return count == 1, "lef.pins"


def lef_size(views):
    """The abstract is one micron wider than the die."""
    path = views / "knn_scorer.lef"
    text, count = re.subn(r"SIZE ([\d.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 1.0:g} BY",
                          path.read_text(), count=1)
    path.write_text(text)
    return count == 1, "lef.size"


def netlist_port_added(views):
    """The netlist gains an output that no view has."""
    path = views / "knn_scorer.v"
    text = path.read_text()
    text, first = re.subn(r"^(module knn_scorer \()", r"\1spare_out,\n    ", text, count=1, flags=re.M)
    text, second = re.subn(r"^( output score_flag;)$", r"\1\n output spare_out;", text, count=1, flags=re.M)
    path.write_text(text)
    return first == 1 and second == 1, "lef.pins"


def liberty_direction(views):
    """In the SS model, pix_valid becomes an output."""
    path = views / "knn_scorer_SS.lib"
    text, count = re.subn(r'(pin\("pix_valid"\) \{\s*direction : )input;', r"\1output;", path.read_text(), count=1)
    path.write_text(text)
    return count == 1, "lib.SS.pins"


def liberty_conditions(views):
    """The TT model carries the operating conditions of the SS libraries."""
    path = views / "knn_scorer_TT.lib"
    text = path.read_text()
    text, first = re.subn(r"temperature : 25;", "temperature : 100;", text, count=1)
    text, second = re.subn(r"voltage : 0\.7;", "voltage : 0.63;", text, count=1)
    path.write_text(text)
    return first == 1 and second == 1, "lib.TT.corner"


def liberty_slow_as_fast(views):
    """The FF model is the SS model under the FF name and conditions, as a session with both corners loaded gave."""
    slow = (views / "knn_scorer_SS.lib").read_text()
    fast = (views / "knn_scorer_FF.lib").read_text()
    head = r"^.*?(?=^  lu_table_template)"
    slow_head = re.search(head, slow, re.M | re.S)
    fast_head = re.search(head, fast, re.M | re.S)
    if not slow_head or not fast_head:
        return False, "lib.corner_order"
    (views / "knn_scorer_FF.lib").write_text(fast_head.group(0) + slow[slow_head.end():])
    return True, "lib.corner_order"


def liberty_truncated(views):
    """The FF model stops halfway."""
    path = views / "knn_scorer_FF.lib"
    text = path.read_text()
    path.write_text(text[:len(text) // 2])
    return True, "views.read"


def routed_pin_gone(views):
    """The routed layout has no pin score_flag, which every view still has."""
    path = views / ROUTED_LINK
    text, count = re.subn(r"^    - score_flag \+ NET .*?;\n", "", path.read_text(), count=1, flags=re.M | re.S)
    path.unlink()
    path.write_text(text)
    return count == 1, "lib.shift.SS.pins"


def shift_liberty_direction(views):
    """In the shift SS model, scan_in[3] becomes an output."""
    path = views / "knn_scorer_shift_SS.lib"
    text, count = re.subn(r'(pin\("scan_in\[3\]"\) \{\s*direction : )input;', r"\1output;", path.read_text(), count=1)
    path.write_text(text)
    return count == 1, "lib.shift.SS.pins"


def shift_liberty_conditions(views):
    """The shift TT model carries the operating conditions of the FF libraries."""
    path = views / "knn_scorer_shift_TT.lib"
    text = path.read_text()
    text, first = re.subn(r"temperature : 25;", "temperature : 0;", text, count=1)
    text, second = re.subn(r"voltage : 0\.7;", "voltage : 0.77;", text, count=1)
    path.write_text(text)
    return first == 1 and second == 1, "lib.shift.TT.corner"


def shift_liberty_from_func(views):
    """The shift FF model is the functional FF model under the shift library name."""
    text, count = re.subn(r"^library \(knn_scorer_FF\)", "library (knn_scorer_shift_FF)",
                          (views / "knn_scorer_FF.lib").read_text(), count=1, flags=re.M)
    (views / "knn_scorer_shift_FF.lib").write_text(text)
    return count == 1, "lib.shift.FF.mode"


def shift_liberty_slow_as_fast(views):
    """The shift FF model is the shift SS model under the FF name and conditions."""
    slow = (views / "knn_scorer_shift_SS.lib").read_text()
    fast = (views / "knn_scorer_shift_FF.lib").read_text()
    head = r"^.*?(?=^  lu_table_template)"
    slow_head = re.search(head, slow, re.M | re.S)
    fast_head = re.search(head, fast, re.M | re.S)
    if not slow_head or not fast_head:
        return False, "lib.shift.corner_order"
    (views / "knn_scorer_shift_FF.lib").write_text(fast_head.group(0) + slow[slow_head.end():])
    return True, "lib.shift.corner_order"


def shift_liberty_truncated(views):
    """The shift SS model stops a third of the way in."""
    path = views / "knn_scorer_shift_SS.lib"
    text = path.read_text()
    path.write_text(text[:len(text) // 3])
    return True, "views.read"


def sdc_unresolved(views):
    """The integrator's constraints still ask the helper for the reference register of clk."""
    path = views / "knn_scorer.sdc"
    text, count = re.subn(r"^set core_clock .*$", "set core_clock [at_mean_arrival clk]", path.read_text(), count=1,
                          flags=re.M)
    path.write_text(text)
    return count == 1, "sdc.resolved"


def shift_sdc_unresolved(views):
    """The integrator's shift constraints still ask the helper for the reference register of aclk."""
    path = views / "knn_scorer_shift.sdc"
    text, count = re.subn(r"^set axi_clock .*$", "set axi_clock [at_mean_arrival aclk]", path.read_text(), count=1,
                          flags=re.M)
    path.write_text(text)
    return count == 1, "sdc.shift.resolved"


def shift_sdc_functional(views):
    """The integrator's shift constraints hold scan_en at 0, as functional mode does."""
    path = views / "knn_scorer_shift.sdc"
    text, count = re.subn(r"^(# MODE\n)", r"\1\nset_case_analysis 0 [get_ports scan_en]\n", path.read_text(), count=1,
                          flags=re.M)
    path.write_text(text)
    return count == 1, "sdc.shift.mode"


def func_sdc_scan_in_free(views):
    """The integrator's functional constraints leave scan_in free."""
    path = views / "knn_scorer.sdc"
    text, count = re.subn(r"^set_case_analysis 0 \[get_ports \{scan_in\[\*\]\}\]\n", "", path.read_text(), flags=re.M)
    path.write_text(text)
    return count == 1, "sdc.mode"


def time_scan_ports(views, corner):
    """Time the scan ports of the copied views in OpenSTA, as the views' make rule does, into the copy's log."""
    log = views / "run" / f"scan_ports_{corner}.log"
    lines = []
    for name in SCAN_PORT_INPUTS:
        lines.append(f"{hashlib.sha256((views / name).read_bytes()).hexdigest()}  {name}\n")
    environment = dict(os.environ, VIEWS_NETLIST=str(views / "knn_scorer.v"), VIEWS_SPEF=str(views / "knn_scorer.spef"),
                       VIEWS_SDC=str(views / "knn_scorer_shift.sdc"), CORNER=corner)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCAN_PORT_TIMING)],
                            env=environment, capture_output=True, text=True, cwd=ROOT)
    log.write_text("".join(lines) + result.stdout + result.stderr)
    return result.returncode


def shift_sdc_scan_enable_held(views):
    """The integrator's shift constraints hold scan_en at 1 again, as before, and OpenSTA then passes no clock
    through the gates."""
    path = views / "knn_scorer_shift.sdc"
    text, count = re.subn(r"^(# MODE\n)", r"\1\nset_case_analysis 1 [get_ports scan_en]\n", path.read_text(), count=1,
                          flags=re.M)
    path.write_text(text)
    status = time_scan_ports(views, "SS")
    return count == 1 and status != 0, "sdc.shift.scan_ports.SS", r"untimed \['scan_in\[\d\] setup"


def scan_port_log_stale(views):
    """The shift constraints changed after the scan ports were timed."""
    path = views / "knn_scorer_shift.sdc"
    path.write_text(path.read_text() + "\nset_load 6 [get_ports {scan_out[*]}]\n")
    return True, "sdc.shift.scan_ports.FF", "log not of these views"


def pin_group(text, name):
    """Span of a pin group of a model."""
    match = re.search(rf'^    pin\("{re.escape(name)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    return match.span() if match else None


def without_arcs(text, name, clock=None):
    """The model with the pin's timing groups taken out, or those to one clock."""
    span = pin_group(text, name)
    if span is None:
        return text, 0
    group = text[span[0]:span[1]]
    arcs = re.compile(r'^      timing\(\) \{\n        related_pin : "(\w+)";.*?^      \}\n', re.M | re.S)
    count = sum(1 for match in arcs.finditer(group) if clock in (None, match.group(1)))
    group = arcs.sub(lambda match: "" if clock in (None, match.group(1)) else match.group(0), group)
    return text[:span[0]] + group + text[span[1]:], count


def shift_liberty_scan_enable_gone(views):
    """The shift SS model has no arc at scan_en, as when shift mode held it."""
    path = views / "knn_scorer_shift_SS.lib"
    text, count = without_arcs(path.read_text(), "scan_en")
    path.write_text(text)
    return count == 4, "lib.shift.SS.scan_arcs"


def shift_liberty_scan_enable_aclk_gone(views):
    """The shift FF model times scan_en against clk alone."""
    path = views / "knn_scorer_shift_FF.lib"
    text, count = without_arcs(path.read_text(), "scan_en", "aclk")
    path.write_text(text)
    return count == 2, "lib.shift.FF.scan_arcs"


def func_liberty_scan_in_arcs(views):
    """The functional TT model asks for setup and hold at scan_in[0], as before scan_in was held."""
    shift = (views / "knn_scorer_shift_TT.lib").read_text()
    path = views / "knn_scorer_TT.lib"
    text = path.read_text()
    source, target = pin_group(shift, "scan_in[0]"), pin_group(text, "scan_in[0]")
    if source is None or target is None or "timing()" not in shift[source[0]:source[1]]:
        return False, "lib.TT.scan_arcs"
    path.write_text(text[:target[0]] + shift[source[0]:source[1]] + text[target[1]:])
    return True, "lib.TT.scan_arcs"


def shift_readback_differs(views):
    """The read-back of the shift constraints gave 0.1 ps more setup slack at FF than the committed ones."""
    path = views / "run" / "shift_abstract.log"
    text, count = re.subn(r"^(Views: shift FF setup and hold slack \S+ and \S+ ps, from the copy )(\S+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) + 0.1:.2f}", path.read_text(),
                          count=1, flags=re.M)
    path.write_text(text)
    return count == 1, "sdc.shift.readback"


def shift_readback_missing(views):
    """The read-back of the shift constraints stopped before TT."""
    path = views / "run" / "shift_abstract.log"
    text, count = re.subn(r"^Views: shift (TT|FF) setup and hold slack .*\n", "", path.read_text(), flags=re.M)
    path.write_text(text)
    return count == 2, "sdc.shift.readback"


DAMAGES = [lef_pin_gone, lef_size, netlist_port_added, liberty_direction, liberty_conditions, liberty_slow_as_fast,
           liberty_truncated, sdc_unresolved, routed_pin_gone, shift_liberty_direction, shift_liberty_conditions,
           shift_liberty_from_func, shift_liberty_slow_as_fast, shift_liberty_truncated, shift_sdc_unresolved,
           shift_sdc_functional, func_sdc_scan_in_free, shift_readback_differs, shift_readback_missing,
           shift_liberty_scan_enable_gone, shift_liberty_scan_enable_aclk_gone, func_liberty_scan_in_arcs,
           scan_port_log_stale, shift_sdc_scan_enable_held]


# RUNS

def run_check(views, routed):
    result = subprocess.run([sys.executable, str(CHECK_VIEWS), "--views", str(views), "--routed", routed],
                            capture_output=True, text=True)
    found = {match.group(2): (match.group(1), match.group(3))
             for match in re.finditer(r"^(PASS|FAIL) (\S+): (.*)$", result.stdout, re.M)}
    return result.returncode, found


def copy_views(source, target, routed):
    """The small views and the run logs are copied, the parasitics, GDS and routed layout only linked."""
    target.mkdir()
    os.symlink(Path(routed).resolve(), target / ROUTED_LINK)
    for entry in source.iterdir():
        if entry.is_file() and entry.name in LARGE_FILES:
            os.symlink(entry.resolve(), target / entry.name)
        elif entry.is_file():
            shutil.copy(entry, target / entry.name)
    shutil.copytree(source / "run", target / "run")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout")
    args = parser.parse_args()

    passed = failed = 0

    def expect(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    code, intact = run_check(args.views, args.routed)
    expect("intact", code == 0 and all(state == "PASS" for state, _ in intact.values()),
           f"exit {code}, {sum(state == 'PASS' for state, _ in intact.values())} of {len(intact)} checks pass")
    with tempfile.TemporaryDirectory() as scratch:
        for damage in DAMAGES:
            views = Path(scratch) / damage.__name__
            copy_views(Path(args.views), views, args.routed)
            # A damage may also name what the failing check must say, where another cause could fail it too.
            applied, check, *reason = damage(views)
            if not applied:
                expect(f"damaged.{damage.__name__}", False, "the damage found nothing to change")
                continue
            code, found = run_check(views, views / ROUTED_LINK)
            state, detail = found.get(check, ("missing", ""))
            said = not reason or re.search(reason[0], detail) is not None
            expect(f"damaged.{damage.__name__}", code != 0 and state == "FAIL" and said,
                   f"{check} {state}: {detail[:140]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

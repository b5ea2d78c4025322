#!/usr/bin/env python3
"""Usage: scripts/handoff_sdc_check.py WORK_DIR NETLIST SPEF_DIR SDC_DIR [MODE=SDC ...]"""
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOLERANCE_PS = 0.01
MODES = ["func", "shift"]
COMPARED = ["ss", "ff"]
CHECKS = ["setup rise", "setup fall", "hold rise", "hold fall"]
# Pin names of the netlist hold '$', so only Tcl that reads a variable counts.
HELPER_WORDS = re.compile(r"^\s*source\b|^\s*set \w+ |at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}\$|\[expr", re.M)

work, netlist, spef_dir, sdc_dir = (Path(arg) for arg in sys.argv[1:5])
# A bad input names the mode and file that stand in for the resolved SDC, and only that mode is checked.
resolved = dict(pair.split("=", 1) for pair in sys.argv[5:]) or {mode: sdc_dir / f"doppler_{mode}.sdc" for mode in MODES}
resolved = {mode: Path(path) for mode, path in resolved.items()}
work.mkdir(parents=True, exist_ok=True)


def session(mode, corners, kind):
    source = os.environ.get("SDC_PREFIX") or "constraints/doppler_"
    sdc = Path(f"{source}{mode}.sdc") if kind == "source" else resolved[mode]
    log = work / f"{mode}_{'_'.join(corners)}_{kind}.log"
    env = {**os.environ, "CORNERS": " ".join(corners), "KIND": kind, "SDC": str(sdc),
           "NETLIST": str(netlist), "SPEF_DIR": str(spef_dir)}
    env.pop("OUT", None)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "scripts/handoff_sdc.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        raise RuntimeError(f"{kind} session of {mode} at {' '.join(corners)} ended with {status}, see {log}")
    text = log.read_text()
    result = {"helper": re.findall(r"^helper (\S+)$", text, re.M), "worst": {}, "ports": {},
              "propagated": dict(re.findall(r"^propagated (\S+) (\S+)$", text, re.M))}
    for corner in corners:
        for check in ("setup", "hold"):
            match = re.search(rf"^worst {corner} {check} (\S+)$", text, re.M)
            if not match:
                raise RuntimeError(f"no worst {check} slack at {corner} in {log}")
            result["worst"][corner, check] = float(match[1])
    for line in re.findall(r"^port (.*)$", text, re.M):
        fields = line.split()
        if len(fields) != 5:
            raise RuntimeError(f"unparsed line in {log}: port {line}")
        result["ports"][fields[0]] = [float(value) for value in fields[1:]]
    if not result["ports"] or not result["propagated"]:
        raise RuntimeError(f"no ports or no clocks in {log}")
    return result


def port_change(source, readback):
    faults = []
    worst = (0.0, "none")
    for port, values in sorted(source["ports"].items()):
        if port not in readback["ports"]:
            faults.append(f"{port}: no slack with the resolved SDC")
            continue
        for check, old, new in zip(CHECKS, values, readback["ports"][port]):
            if math.isinf(old) or math.isinf(new):
                if old != new:
                    faults.append(f"{port} {check}: {new} ps, source {old} ps")
                continue
            if abs(new - old) > abs(worst[0]):
                worst = (new - old, f"{port} {check}")
    return faults, worst


# ROUND TRIP
# Both SDCs are read with SS, TT and FF loaded, as the resolved one was written, and must give
# the same worst slack at SS and FF.
def round_trip(mode):
    corners = ["ss", "tt", "ff"]
    source = session(mode, corners, "source")
    readback = session(mode, corners, "resolved")
    faults = [f"the helper is loaded ({name})" for name in readback["helper"]]
    for clock, flag in sorted(readback["propagated"].items()):
        if flag != "1":
            faults.append(f"clock {clock} is not propagated")
    if sorted(readback["propagated"]) != sorted(source["propagated"]):
        faults.append(f"clocks {sorted(readback['propagated'])}, source {sorted(source['propagated'])}")
    lines = []
    for corner in COMPARED:
        for check in ("setup", "hold"):
            new = readback["worst"][corner, check]
            old = source["worst"][corner, check]
            if abs(new - old) > TOLERANCE_PS:
                faults.append(f"worst {check} at {corner.upper()} {new:.3f} ps, source {old:.3f} ps")
        lines.append(f"{corner.upper()} setup {readback['worst'][corner, 'setup']:.3f} ps "
                     f"(source {source['worst'][corner, 'setup']:.3f}), hold {readback['worst'][corner, 'hold']:.3f} ps "
                     f"(source {source['worst'][corner, 'hold']:.3f})")
    port_faults, worst = port_change(source, readback)
    if abs(worst[0]) > TOLERANCE_PS:
        port_faults.append(f"{worst[1]} slack moves by {worst[0]:+.3f} ps")
    return faults + port_faults, lines, worst


# ONE CORNER A SESSION
# Read alone, the source SDC takes the register nearest that corner's mean, which can differ
# from the one resolved for all three, so these differences are reported and not judged.
def single(mode, corner):
    source = session(mode, [corner], "source")
    readback = session(mode, [corner], "resolved")
    _, worst = port_change(source, readback)
    return [(check, readback["worst"][corner, check], source["worst"][corner, check]) for check in ("setup", "hold")], worst


failed = False
for mode, path in resolved.items():
    if not path.is_file():
        print(f"FAIL sdc {mode}: no resolved SDC {path}")
        failed = True
        continue
    text = path.read_text()
    words = sorted(set(word.strip() for word in HELPER_WORDS.findall(text)))
    if words:
        print(f"FAIL sdc {mode}: {path} is not resolved, it holds {', '.join(words)}")
        failed = True
    for clock in ("clk", "pclk"):
        pins = sorted(set(re.findall(rf"-clock \[get_clocks {{{clock}}}\].*-reference_pin \[get_pins {{([^}}]+)}}\]", text)))
        print(f"NOTE sdc {mode}: {clock} budgets count from {', '.join(pins) if pins else 'no reference pin'}")

with ThreadPoolExecutor(max_workers=4) as pool:
    trips = {mode: pool.submit(round_trip, mode) for mode in resolved}
    singles = {(mode, corner): pool.submit(single, mode, corner) for mode in resolved for corner in COMPARED}
    for mode, job in trips.items():
        try:
            faults, lines, worst = job.result()
        except RuntimeError as error:
            print(f"FAIL sdc {mode}: {error}")
            failed = True
            continue
        for fault in faults:
            print(f"FAIL sdc {mode}: {fault}")
        print(f"{'FAIL' if faults else 'PASS'} sdc {mode}: resolved against source with SS, TT and FF loaded, "
              + "; ".join(lines))
        print(f"NOTE sdc {mode}: largest change of a port slack {worst[0]:+.3f} ps ({worst[1]})")
        failed |= bool(faults)
    for (mode, corner), job in singles.items():
        try:
            worsts, worst = job.result()
        except RuntimeError as error:
            print(f"FAIL sdc {mode} {corner.upper()}: {error}")
            failed = True
            continue
        text = ", ".join(f"{check} {new:.3f} ps (source {old:.3f}, {new - old:+.3f})" for check, new, old in worsts)
        print(f"NOTE sdc {mode} {corner.upper()} alone: {text}; largest change of a port slack {worst[0]:+.3f} ps ({worst[1]})")
sys.exit(1 if failed else 0)

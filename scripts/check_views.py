#!/usr/bin/env python3
"""Usage: scripts/check_views.py WORK_DIR NETLIST SPEF SDC VIEW_DIR [CORNER=VIEW ...]"""
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOLERANCE_PS = 10.0
CHECKS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]

work, netlist, spef, sdc, view_dir = (Path(arg) for arg in sys.argv[1:6])
views = {"SS": view_dir / "doppler_ss.lib", "TT": view_dir / "doppler_tt.lib", "FF": view_dir / "doppler_ff.lib"}
for pair in sys.argv[6:]:
    corner, view = pair.split("=", 1)
    views[corner] = Path(view)
work.mkdir(parents=True, exist_ok=True)


# WRAPPER
# The view is timed as one cell inside a top with the same ports, so that the SDC applies as is.
def write_wrapper(path):
    declarations = []
    names = []
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append(line.strip())
            names.append(match[3])
        elif declarations:
            break
    if not names:
        raise SystemExit(f"FAIL views: no port declarations in {netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    path.write_text(
        f"module doppler_view ({', '.join(names)});\n  "
        + "\n  ".join(declarations)
        + f"\n  doppler u_doppler (\n    {connections}\n  );\nendmodule\n"
    )


def read_table(path, columns):
    table = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port"] + columns:
        raise RuntimeError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns) + 1:
            raise RuntimeError(f"{path}: unparsed line: {line}")
        table[fields[0]] = [float(value) for value in fields[1:]]
    return table


def port_slacks(corner, label, environment):
    out = work / f"{label}_{corner.lower()}.tsv"
    bound_out = work / f"{label}_{corner.lower()}_bounds.tsv"
    for path in (out, bound_out):
        path.unlink(missing_ok=True)
    log = work / f"{label}_{corner.lower()}.log"
    command = ["sta", "-no_splash", "-exit", "scripts/port_slack.tcl"]
    env = {**environment, "CORNER": corner, "SDC": str(sdc), "OUT": str(out), "BOUND_OUT": str(bound_out)}
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not out.is_file() or not bound_out.is_file():
        raise RuntimeError(f"{label} timing at {corner} ended with {status}, see {log}")
    slacks = read_table(out, CHECKS)
    if not slacks:
        raise RuntimeError(f"{out}: no ports")
    return slacks, read_table(bound_out, CHECKS[:2])


def compare(corner):
    flat, flat_bounds = port_slacks(corner, "flat", {"NETLIST": str(netlist), "TOP": "doppler", "SPEF": str(spef)})
    view, view_bounds = port_slacks(corner, "view", {"NETLIST": str(wrapper), "TOP": "doppler_view", "VIEW_LIB": str(views[corner])})
    faults = []
    worst = (0.0, "")
    compared = 0
    for port, flat_values in sorted(flat.items()):
        if port not in view:
            faults.append(f"{port}: not in the view")
            continue
        for check, flat_slack, view_slack in zip(CHECKS, flat_values, view[port]):
            if math.isinf(flat_slack) and math.isinf(view_slack):
                continue
            if math.isinf(flat_slack) != math.isinf(view_slack):
                faults.append(f"{port} {check}: flat {flat_slack} view {view_slack}")
                continue
            compared += 1
            difference = view_slack - flat_slack
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}")
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{port} {check}: flat {flat_slack:.1f} view {view_slack:.1f} ps")

    # What a top gains by timing the bounds without clock latency through the view
    notes = []
    if set(flat_bounds) != set(view_bounds):
        faults.append(f"bounds without clock latency on {sorted(flat_bounds)} flat and {sorted(view_bounds)} in the view")
    for port in sorted(set(flat_bounds) & set(view_bounds)):
        for check, flat_slack, view_slack in zip(CHECKS, flat_bounds[port], view_bounds[port]):
            notes.append(f"{port} {check} under the SDC's bound: flat {flat_slack:.1f} view {view_slack:.1f} ps "
                         f"({view_slack - flat_slack:+.1f}, the clock latency inside the block)")
    return corner, compared, worst, faults, notes


wrapper = work / "doppler_view.v"
write_wrapper(wrapper)
failed = False
with ThreadPoolExecutor(max_workers=3) as pool:
    jobs = [pool.submit(compare, corner) for corner in views]
    for job in jobs:
        try:
            corner, compared, worst, faults, notes = job.result()
        except RuntimeError as error:
            print(f"FAIL views: {error}")
            failed = True
            continue
        for note in notes:
            print(f"NOTE views {corner}: {note}")
        for fault in faults:
            print(f"FAIL views {corner}: {fault}")
        if not compared:
            faults.append("no arc compared")
        print(f"{'FAIL' if faults else 'PASS'} views {corner}: {compared} port checks, {len(faults)} over "
              f"{TOLERANCE_PS:.0f} ps, largest difference {worst[0]:+.1f} ps ({worst[1]})")
        failed |= bool(faults)
sys.exit(1 if failed else 0)

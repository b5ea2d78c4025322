#!/usr/bin/env python3
"""Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
placement or an unconnected supply, as the flow's own reports give them."""
import re
import sys
from pathlib import Path

build = Path(sys.argv[1])
faults = []


def read(path):
    if not path.is_file():
        faults.append(f"{path}: missing")
        return []
    return path.read_text().splitlines()


# CONSTRAINTS AS READ BY SYNTHESIS
for line in read(build / "synth" / "log.txt"):
    if re.match(r"(Warning|ERROR): \[SDC-", line):
        faults.append(f"synthesis: {line}")

# CONSTRAINTS AS READ BY PLACEMENT
for line in read(build / "place" / "read_sdc.log"):
    if not line.strip() or re.match(r"read \S+ generated-by: ", line):
        continue
    faults.append(f"read_sdc: {line}")

# CHECK_SETUP
for line in read(build / "place" / "check_setup.rpt"):
    if not line.strip():
        continue
    if re.match(r"Warning: There (is|are) \d+ ", line) or line.startswith("  "):
        faults.append(f"check_setup: {line.strip()}")
    else:
        faults.append(f"check_setup: unparsed line: {line}")

# PLACEMENT AND SUPPLIES
expected = {"placement", "power_grid VDD", "power_grid VSS"}
for line in read(build / "place" / "checks.rpt"):
    match = re.match(r"(placement|power_grid VDD|power_grid VSS) (PASS|FAIL)(.*)$", line)
    if not match:
        faults.append(f"checks: unparsed line: {line}")
        continue
    expected.discard(match[1])
    if match[2] != "PASS":
        faults.append(f"{match[1]}:{match[3]}")
for name in sorted(expected):
    faults.append(f"checks: no result for {name}")

for fault in faults:
    print(f"FAIL {fault}")
print(f"{'FAIL' if faults else 'PASS'} flow reports: {len(faults)} faults")
sys.exit(1 if faults else 0)

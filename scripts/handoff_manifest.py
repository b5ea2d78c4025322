#!/usr/bin/env python3
"""Usage: scripts/handoff_manifest.py write BUILD_DIR HANDOFF_DIR RELEASE [PATCH RELEASED_LEF RELEASED_PINS]
       scripts/handoff_manifest.py verify HANDOFF_DIR [BUILD_DIR]
SDC_PREFIX names the constraints' prefix (constraints/doppler_ by default), and HANDOFF_GRADE
the grade, if any, whose PATCH argument is then the release that it was closed from. With
HANDOFF_SPARES set, the release is a spare-cell base on PATCH and lists its spares. With
HANDOFF_FIX set as well, it is that metal-only fix on PATCH, and HANDOFF_LAYERS names the
report of the layers that changed from PATCH's layout."""
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.json"
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
SDC_SOURCE = os.environ.get("SDC_PREFIX") or "constraints/doppler_"
GRADE = os.environ.get("HANDOFF_GRADE") or None
SPARES = bool(os.environ.get("HANDOFF_SPARES"))
FIX = os.environ.get("HANDOFF_FIX") or None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# CONTENTS
# Each entry: the file, the build file it is a copy of (or None), and what it is built from.
def contents():
    entries = [
        ("doppler.gds", "finish/doppler.gds",
         "the routed DEF (finish/doppler.def) merged in KLayout with the kit's cell GDS by flow/gds.py; the SRAM cells are empty"),
        ("doppler.lef", "views/doppler.lef", "LEF abstract of the routed database (finish/doppler.odb) by flow/views.tcl"),
        ("doppler.v", "finish/doppler.v", "netlist of the routed database by flow/finish.tcl, without fill and tap cells"),
    ]
    for corner in CORNERS:
        tag = corner.upper()
        entries += [
            (f"doppler_{corner}.lib", f"views/doppler_{corner}.lib",
             f"timing view at {tag} by flow/views.tcl, from finish/doppler.odb and finish/doppler.spef with "
             f"{SDC_SOURCE}func.sdc less its set_driving_cell and set_case_analysis lines"),
            (f"doppler_{corner}_clock.tcl", f"views/doppler_{corner}_clock.tcl",
             f"mean clock arrival of clk and pclk at the partition's registers at {tag}, from the session of the {tag} view"),
            (f"doppler_{corner}.spef", None,
             f"parasitics for {tag}, extracted from finish/doppler.odb with the platform's rcx_patterns.rules by scripts/handoff_spef.tcl"),
        ]
    for mode in MODES:
        entries.append((f"doppler_{mode}.sdc", None,
                        f"{SDC_SOURCE}{mode}.sdc read on doppler.v with the SPEF of SS, TT and FF, the clock tree "
                        "taken as built and the clocks propagated, and written out by OpenSTA's write_sdc (scripts/handoff_sdc.tcl)"))
    entries += [
        ("doppler_pins.csv", None, "pin order and offsets of every signal port, checked against finish/doppler.def by scripts/handoff_pins.py"),
        ("check_views.rpt", None, "the Liberty views against flat timing of the routed block at SS, TT and FF (scripts/check_views.py)"),
        ("sdc_readback.rpt", None, "the resolved SDCs read back without the sign-off helper against the project's SDCs (scripts/handoff_sdc_check.py)"),
    ]
    if SPARES:
        entries.append(("spares.csv", None, "every spare cell with its master, place, unit and the nearest leaf net of each "
                        "clock branch, from finish/doppler.def by scripts/spare_report.py"
                        + (", with the cells that the fix uses marked" if FIX else "")))
    return entries


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def write(build, handoff, release, patch=None, released_lef=None, released_pins=None):
    files = []
    for name, copy, source in contents():
        path = handoff / name
        if not path.is_file():
            raise SystemExit(f"FAIL manifest: {path} is missing")
        entry = {"file": name, "bytes": path.stat().st_size, "sha256": digest(path), "built_from": source}
        if copy:
            entry["copy_of"] = copy
        files.append(entry)
    hashes = {entry["file"]: entry["sha256"] for entry in files}

    notes = []
    spefs = [f"doppler_{corner}.spef" for corner in CORNERS]
    if len({hashes[name] for name in spefs}) == 1:
        note = ("The three SPEF files are identical. The kit has one set of extraction rules, so every corner has the "
                "same parasitics and the corners differ in their cell libraries only.")
        if (build / "finish/doppler.spef").is_file() and digest(build / "finish/doppler.spef") == hashes[spefs[0]]:
            note += " They also equal finish/doppler.spef, from which the views were written."
        notes.append(note)
    else:
        notes.append("The three SPEF files differ from one another.")
    if hashes["doppler_pins.csv"] == digest("constraints/doppler_pins.csv"):
        notes.append("doppler_pins.csv is constraints/doppler_pins.csv, whose sides, layers and offsets every port of the final DEF follows.")
    else:
        notes.append("doppler_pins.csv is written port by port from finish/doppler.def, because the layout differs from constraints/doppler_pins.csv.")
    notes.append("Each SDC counts the port budgets of a clock from one register's clock pin (-reference_pin), the one whose "
                 "arrival is nearest the partition's mean clock arrival at SS, TT and FF together.")

    stamps = {stage: digest(build / stage / "inputs.sha256") for stage in ("finish", "views")}
    modified = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {"design": "doppler", "release": release, "commit": git("rev-parse", "HEAD").strip(),
                "modified_files": modified}
    # A patch or a grade keeps the released outline and pins, which the column abuts.
    if patch:
        if GRADE:
            manifest["grade"] = {"name": GRADE, "closed_from": patch}
        elif FIX:
            layers = {}
            for line in open(os.environ["HANDOFF_LAYERS"]):
                match = re.match(r"layers (changed|unchanged): (.*)", line)
                if match:
                    layers[match.group(1)] = match.group(2).split()
            if set(layers) != {"changed", "unchanged"}:
                raise SystemExit(f"FAIL manifest: no layer lines in {os.environ['HANDOFF_LAYERS']}")
            used = [line.split(",")[0] for line in (handoff / "spares.csv").read_text().splitlines()[1:]
                    if line.split(",")[6] == "yes"]
            manifest["fix"] = {"patch": FIX, "base": patch, "layers_changed": layers["changed"],
                               "layers_unchanged": layers["unchanged"], "spares_used": used, "list": "spares.csv"}
        elif SPARES:
            manifest["spares"] = {"base": patch, "list": "spares.csv"}
        else:
            manifest["patch"] = patch
        manifest["released"] = {
            "doppler.lef": {"file": str(released_lef), "sha256": digest(released_lef),
                            "equal": digest(released_lef) == hashes["doppler.lef"]},
            "doppler_pins.csv": {"file": str(released_pins), "sha256": digest(released_pins),
                                 "equal": digest(released_pins) == hashes["doppler_pins.csv"]},
        }
    manifest.update({"stage_stamps": stamps, "files": files, "notes": notes})
    (handoff / MANIFEST).write_text(json.dumps(manifest, indent=2) + "\n")
    label = (f" (grade {GRADE}, from {patch})" if GRADE else f" (fix {FIX} on {patch})" if FIX
             else f" (spares on {patch})" if SPARES
             else f" (patch {patch})" if patch else "")
    print(f"manifest: release {release}{label}, {len(files)} files in {handoff / MANIFEST}")


# VERIFICATION
def verify(handoff, build):
    faults = []
    try:
        manifest = json.loads((handoff / MANIFEST).read_text())
        listed = {entry["file"]: entry for entry in manifest["files"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL manifest: {handoff / MANIFEST} unreadable: {error}")
        return 1
    for name, copy, _ in contents():
        if name not in listed:
            faults.append(f"{name}: not in the manifest")
    if "release" not in manifest:
        faults.append("no release named")
    for name, entry in manifest.get("released", {}).items():
        if name not in listed or entry.get("sha256") != listed[name].get("sha256"):
            faults.append(f"{name}: differs from the released {entry.get('file')}")
    present = {path.name for path in handoff.iterdir()} - {MANIFEST}
    for name in sorted(present - set(listed)):
        faults.append(f"{name}: in the folder but not in the manifest")
    for name, entry in sorted(listed.items()):
        path = handoff / name
        if not path.is_file():
            faults.append(f"{name}: missing")
            continue
        if path.stat().st_size != entry.get("bytes"):
            faults.append(f"{name}: {path.stat().st_size} bytes, the manifest says {entry.get('bytes')}")
        if digest(path) != entry.get("sha256"):
            faults.append(f"{name}: sha256 differs from the manifest")
        if build and entry.get("copy_of") and digest(build / entry["copy_of"]) != entry.get("sha256"):
            faults.append(f"{name}: differs from {build / entry['copy_of']}")

    # Reports
    reports = {"check_views.rpt": [f"^PASS views {corner.upper()}:" for corner in CORNERS],
               "sdc_readback.rpt": [f"^PASS sdc {mode}:" for mode in MODES]}
    for name, patterns in reports.items():
        text = (handoff / name).read_text() if (handoff / name).is_file() else ""
        for pattern in patterns:
            if not re.search(pattern, text, re.M):
                faults.append(f"{name}: no line '{pattern[1:]}'")
        if re.search(r"^FAIL", text, re.M):
            faults.append(f"{name}: holds FAIL lines")
    for fault in faults:
        print(f"FAIL manifest: {fault}")
    print(f"{'FAIL' if faults else 'PASS'} manifest: {len(listed)} files listed, {len(faults)} faults")
    return 1 if faults else 0


if len(sys.argv) in (5, 8) and sys.argv[1] == "write":
    write(Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4], *sys.argv[5:6], *map(Path, sys.argv[6:8]))
elif len(sys.argv) in (3, 4) and sys.argv[1] == "verify":
    sys.exit(verify(Path(sys.argv[2]), Path(sys.argv[3]) if len(sys.argv) == 4 else None))
else:
    raise SystemExit(__doc__)

#!/usr/bin/env python3
"""Spare-cell report of a routed partition, from its DEF and the cells' LEF sizes."""
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

UNITS = ["ingest", "transform", "tap_round", "cluster", "correlator", "rotator", "slot_timing",
         "axis_out", "reg_file", "apb_bridge"]
GROUP_CELLS = {"sdfh": "SDFHx1", "nand2_0": "NAND2xp5", "nand2_1": "NAND2xp5", "nor2_0": "NOR2xp33",
               "nor2_1": "NOR2xp33", "inv_0": "INVx1", "inv_1": "INVx1", "aoi22": "AOI22xp5",
               "oai22": "OAI22xp5", "xor2": "XOR2xp5", "buf": "BUFx2", "tielo": "TIELOx1",
               "tiehi": "TIEHIx1"}
MIN_GROUPS = 2
MAX_DISTANCE_UM = 20.0
MAX_UTILIZATION = 0.54
SPARE_NAME = re.compile(r"spare_(%s)_(\d+)_(%s)$" % ("|".join(UNITS), "|".join(GROUP_CELLS)))


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    design = {"components": {}, "nets": {}, "pins": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif re.match(r"(COMPONENTS|NETS|PINS) \d+", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                raise SystemExit("FAIL read: component line not understood: " + text[:120])
            design["components"][match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                    match.group(5))
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if match:
                design["pins"][match.group(1)] = match.group(2)
    for key in ("units", "die"):
        if key not in design:
            raise SystemExit("FAIL read: no %s in %s" % (key, path))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop", action="append", default=[], help="leave out instances matching this pattern")
    parser.add_argument("--list", help="write the spare list for integration and later fixes (CSV)")
    parser.add_argument("--used", help="the fix's list of the spares it uses, which the layout must match")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lefs)
    design = read_def(arguments.def_file)
    scale = float(design["units"])
    components = {name: value for name, value in design["components"].items()
                  if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.drop)}
    faults = []

    def size(master):
        if master not in sizes:
            raise SystemExit("FAIL read: no LEF size for " + master)
        return sizes[master]

    def centre(name):
        master, x, y, orient = components[name]
        width, height = size(master)
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x / scale + width / 2, y / scale + height / 2

    # GROUPS
    groups = defaultdict(dict)
    for name, (master, *_) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[(match.group(1), int(match.group(2)))][match.group(3)] = name
        elif name.startswith("spare_"):
            faults.append("name: %s is not spare_<unit>_<index>_<cell>" % name)
    if not groups:
        raise SystemExit("FAIL groups: no spare cell in " + arguments.def_file)
    for (unit, index), cells in sorted(groups.items()):
        for suffix, cell in GROUP_CELLS.items():
            name = cells.get(suffix)
            if name is None:
                faults.append("groups: spare_%s_%d has no %s" % (unit, index, suffix))
            elif not components[name][0].startswith(cell + "_ASAP7_75t_L"):
                faults.append("groups: %s is %s, not LVT %s" % (name, components[name][0], cell))
    centres = {key: tuple(sum(value) / len(cells) for value in zip(*(centre(name) for name in cells.values())))
               for key, cells in groups.items()}

    # UNITS
    per_unit = {unit: [key for key in groups if key[0] == unit] for unit in UNITS}
    unit_rows = []
    for unit in UNITS:
        keys = per_unit[unit]
        cells = sum(len(groups[key]) for key in keys)
        area = sum(size(components[name][0])[0] * size(components[name][0])[1]
                   for key in keys for name in groups[key].values())
        unit_rows.append((unit, len(keys), cells, area))
        if len(keys) < MIN_GROUPS:
            faults.append("groups: %s has %d, at least %d" % (unit, len(keys), MIN_GROUPS))

    # DISTANCE FROM EVERY LOGIC CELL
    spare_names = {name for cells in groups.values() for name in cells.values()}
    logic = [name for name, (master, *_) in components.items()
             if name not in spare_names and master in sizes and not master.startswith(("FILLER", "TAPCELL", "fakeram"))
             and not master.startswith("DECAP")]
    unsized = [name for name, (master, *_) in components.items() if master not in sizes]
    if unsized:
        faults.append("read: %d cells without a LEF size, first %s" % (len(unsized), unsized[0]))
    worst = (0.0, None)
    group_points = list(centres.items())
    for name in logic:
        x, y = centre(name)
        distance = min(math.hypot(x - gx, y - gy) for _, (gx, gy) in group_points)
        if distance > worst[0]:
            worst = (distance, name)
    far = sum(1 for name in logic
              if min(math.hypot(centre(name)[0] - gx, centre(name)[1] - gy) for _, (gx, gy) in group_points)
              > MAX_DISTANCE_UM) if worst[0] > MAX_DISTANCE_UM else 0
    if worst[0] > MAX_DISTANCE_UM:
        faults.append("distance: %d logic cells over %.0f um from a group, the farthest %s at %.1f um"
                      % (far, MAX_DISTANCE_UM, worst[1], worst[0]))

    # CLOCK LEAVES
    # A leaf net reaches a register's or an SRAM's clock pin. Tracing its drivers up to a port
    # gives its clock, and the first clock gate on the way its gated branch.
    driver_of = {}
    sinks_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN" or inst not in components:
                continue
            master = components[inst][0]
            if (master.startswith(("BUF", "INV", "HB")) and pin == "Y") or (master.startswith("ICG") and pin == "GCLK"):
                driver_of[net] = inst
            if (master.startswith(("SDF", "DFF")) and pin == "CLK") or (master.startswith("fakeram") and pin == "clk"):
                if inst not in spare_names:
                    sinks_of[net].append(inst)
    net_of_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
    port_of_net = {net: port for port, net in design["pins"].items()}

    def branch(net):
        gate = None
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net] + (" gated by " + gate if gate else "")
            inst = driver_of.get(net)
            if inst is None:
                return None
            master = components[inst][0]
            if master.startswith("ICG"):
                gate = gate or inst
                net = net_of_pin.get((inst, "CLK"))
            else:
                net = net_of_pin.get((inst, "A"))
            if net is None:
                return None
        return None

    leaves = defaultdict(list)
    for net, sinks in sinks_of.items():
        label = branch(net)
        if label is None:
            faults.append("clock: leaf net %s does not trace to a clock port" % net)
            continue
        leaves[label].append((net, [centre(inst) for inst in sinks]))
    branches = sorted(leaves)
    for needed in ("clk", "pclk"):
        if needed not in branches:
            faults.append("clock: no leaf net of %s found" % needed)

    def nearest_leaf(point, label):
        best = (1e30, None)
        for net, points in leaves[label]:
            distance = min(math.hypot(point[0] - x, point[1] - y) for x, y in points)
            if distance < best[0]:
                best = (distance, net)
        return best

    # USED SPARES
    # A spare is used once any of its pins is on a net other than its group's tie nets.
    pins_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in spare_names:
                pins_of[inst].append((pin, net))
    used_spares = {}
    for (unit, index), cells in groups.items():
        ties = {"spare_%s_%d_low" % (unit, index), "spare_%s_%d_high" % (unit, index)}
        for name in cells.values():
            if any(net not in ties for pin, net in pins_of[name]):
                used_spares[name] = sorted(pins_of[name])
    if arguments.used:
        expected = {line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith("#")}
        for name in sorted(expected - set(used_spares)):
            faults.append("used: %s is listed as used but is not" % name)
        for name in sorted(set(used_spares) - expected):
            faults.append("used: %s is used but not listed" % name)

    # UTILIZATION
    die = design["die"]
    outline = (die[2] - die[0]) * (die[3] - die[1]) / scale / scale
    used = sum(size(master)[0] * size(master)[1] for master, *_ in components.values()
               if not master.startswith("FILLER"))
    utilization = used / outline
    if utilization > MAX_UTILIZATION:
        faults.append("utilization: %.3f%% of the outline, over %.0f%%" % (100 * utilization, 100 * MAX_UTILIZATION))

    # REPORT
    with open(arguments.report, "w") as report:
        report.write("Spare cells of %s\n\n" % arguments.def_file)
        report.write("%-12s %6s %6s %9s\n" % ("unit", "groups", "cells", "area um2"))
        for unit, count, cells, area in unit_rows:
            report.write("%-12s %6d %6d %9.3f\n" % (unit, count, cells, area))
        report.write("%-12s %6d %6d %9.3f\n\n" % ("total", sum(row[1] for row in unit_rows),
                                                 sum(row[2] for row in unit_rows), sum(row[3] for row in unit_rows)))
        report.write("logic cells %d, farthest from a group %s at %.2f um (limit %.0f um)\n"
                     % (len(logic), worst[1], worst[0], MAX_DISTANCE_UM))
        report.write("utilization %.3f%% of %.2f um2 (limit %.0f%%)\n\n" % (100 * utilization, outline,
                                                                          100 * MAX_UTILIZATION))
        report.write("Nearest leaf net of each clock branch, distance in um\n")
        report.write("%-22s %-8s %-8s %s\n" % ("group", "x", "y", "  ".join(branches)))
        nearest = {}
        for key in sorted(groups, key=lambda key: (UNITS.index(key[0]), key[1])):
            point = centres[key]
            nearest[key] = [nearest_leaf(point, label) for label in branches]
            report.write("%-22s %-8.2f %-8.2f %s\n" % ("spare_%s_%d" % key, point[0], point[1], "  ".join(
                "%s (%.1f)" % (net, distance) for distance, net in nearest[key])))
        if arguments.used:
            report.write("\nUsed spares: %d\n" % len(used_spares))
            for name in sorted(used_spares):
                report.write("%-26s %s\n" % (name, " ".join("%s=%s" % pair for pair in used_spares[name])))
    if arguments.list:
        with open(arguments.list, "w") as listing:
            listing.write("instance,cell,x_um,y_um,orient,unit,%s%s\n" % ("used," if arguments.used else "", ",".join(
                "nearest leaf " + label for label in branches)))
            for key in sorted(groups, key=lambda key: (UNITS.index(key[0]), key[1])):
                for suffix in GROUP_CELLS:
                    name = groups[key].get(suffix)
                    if name is None:
                        continue
                    master, x, y, orient = components[name]
                    used = ("yes," if name in used_spares else "no,") if arguments.used else ""
                    listing.write("%s,%s,%.3f,%.3f,%s,%s,%s%s\n" % (
                        name, master, x / scale, y / scale, orient, key[0], used, ",".join(net for _, net in nearest[key])))

    groups_total = len(groups)
    print("%s groups: %d groups in %d units, at least %d each" % (
        "FAIL" if any(fault.startswith(("groups", "name")) for fault in faults) else "PASS", groups_total,
        sum(1 for row in unit_rows if row[1]), MIN_GROUPS))
    print("%s distance: farthest logic cell %.2f um from a group (limit %.0f um)" % (
        "FAIL" if worst[0] > MAX_DISTANCE_UM else "PASS", worst[0], MAX_DISTANCE_UM))
    print("%s utilization: %.3f%% (limit %.0f%%)" % ("FAIL" if utilization > MAX_UTILIZATION else "PASS",
                                                    100 * utilization, 100 * MAX_UTILIZATION))
    print("%s clock: %d branches, %s" % ("FAIL" if any(fault.startswith("clock") for fault in faults) else "PASS",
                                        len(branches), ", ".join(branches)))
    if arguments.used:
        print("%s used: %d spares used, %s" % ("FAIL" if any(fault.startswith("used") for fault in faults) else "PASS",
                                             len(used_spares), "as " + arguments.used + " lists"))
    elif used_spares:
        faults.append("used: %d spares used, and no list of used spares given" % len(used_spares))
    for fault in faults:
        print("FAIL " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

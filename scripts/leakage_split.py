#!/usr/bin/env python3
"""Split the leakage of two sign-off power runs of the same block by kind of instance.

Usage: leakage_split.py BEFORE/power/instances.tsv AFTER/power/instances.tsv

Reads the per-instance power tables that the sign-off command writes (instance, cell,
internal, switching and leakage power in watts) for a block before and after a change made
in place (release 1.1 and release 2.0), and prints the leakage of the SRAM macros, of the
standard cells whose cell changed, of the spare cells, of the other standard cells, and the
totals, in microwatts. Fails when a table is missing, has no leakage column or an unparsed
line, or when the totals of the parts differ from the tables' totals.
"""
import csv
import sys


def load(path):
    table = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "leakage_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"FAIL {path}: no column {field}")
        for line, row in enumerate(reader, start=2):
            try:
                table[row["instance"]] = (row["cell"], float(row["leakage_w"]))
            except (TypeError, ValueError):
                sys.exit(f"FAIL {path}: line {line} not parsed")
    if not table:
        sys.exit(f"FAIL {path}: no instance")
    return table


def is_macro(cell):
    return cell.startswith("fakeram") or "sram" in cell.lower()


def is_filler(cell):
    return cell.startswith("FILLER") or cell.startswith("TAPCELL") or cell.startswith("DECAP")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = load(sys.argv[1]), load(sys.argv[2])
    parts = {name: [0.0, 0.0, 0] for name in ("macros", "resized", "spares", "other cells")}
    for label, table, other in ((0, before, after), (1, after, before)):
        for instance, (cell, leakage) in table.items():
            if is_macro(cell):
                part = "macros"
            elif instance.startswith("spare_"):
                part = "spares"
            elif not is_filler(cell) and instance in other and other[instance][0] != cell:
                part = "resized"
            else:
                part = "other cells"
            parts[part][label] += leakage
            if label == 1:
                parts[part][2] += 1
    totals = [sum(leakage for _, leakage in table.values()) for table in (before, after)]
    print(f"{'part':12} {'before uW':>10} {'after uW':>10} {'change uW':>10} {'instances':>10}")
    for name, (first, second, count) in parts.items():
        print(f"{name:12} {first * 1e6:10.2f} {second * 1e6:10.2f} {(second - first) * 1e6:+10.2f} {count:10d}")
    cells = [totals[i] - parts["macros"][i] for i in (0, 1)]
    print(f"{'cells':12} {cells[0] * 1e6:10.2f} {cells[1] * 1e6:10.2f} {(cells[1] - cells[0]) * 1e6:+10.2f}")
    print(f"{'total':12} {totals[0] * 1e6:10.2f} {totals[1] * 1e6:10.2f} {(totals[1] - totals[0]) * 1e6:+10.2f}")
    for i in (0, 1):
        if abs(sum(part[i] for part in parts.values()) - totals[i]) > 1e-12:
            sys.exit("FAIL parts do not add up to the total")
    print(f"macros' share of the leakage: {parts['macros'][0] / totals[0] * 100:.1f}% before, "
          f"{parts['macros'][1] / totals[1] * 100:.1f}% after")


if __name__ == "__main__":
    main()

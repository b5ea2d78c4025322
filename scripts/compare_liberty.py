#!/usr/bin/env python3
"""Compares the timing arcs of two Liberty views of the same block, one corner at a time.

    compare_liberty.py [--limit PS] REFERENCE.lib NEW.lib [REFERENCE.lib NEW.lib ...]

Every timing group of every pin is keyed by its pin, related pin, timing type, timing sense
and sdf_cond; every table in it (delays, transitions and constraints) is read on its own
indices or its template's. Both tables of an arc are interpolated (bilinear, within the range
that both cover) at the union of their index points, and the largest difference is the arc's.
A check fails on an arc that one view has and the other has not, on a table that cannot be
read, and on a difference over the limit (10 ps; the views' time unit must be 1ps).
"""
import argparse
import bisect
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse(path):
    """A Liberty file as nested groups: (kind, arguments, attributes, children)."""
    text = open(path).read().replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1][2][name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(name, arguments)
                index = close + 2 if after == ";" else close + 1
            continue
        raise SystemExit("FAIL read: %s: token '%s' not understood" % (path, token[:40]))
    if len(stack) != 1:
        raise SystemExit("FAIL read: %s: unbalanced braces" % path)
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def read_arcs(path):
    root = parse(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise SystemExit("FAIL read: %s: %d library groups" % (path, len(libraries)))
    library = libraries[0]
    if library[2].get("time_unit") != "1ps":
        raise SystemExit("FAIL read: %s: time unit %s, not 1ps" % (path, library[2].get("time_unit")))
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    arcs = {}

    def walk(group, pin_name):
        for child in group[3]:
            if child[0] in ("cell", "bus", "bundle"):
                walk(child, pin_name)
            elif child[0] == "pin":
                walk(child, child[1][0])
            elif child[0] == "timing":
                attributes = child[2]
                base = (pin_name, attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                        attributes.get("timing_sense", "-"), attributes.get("sdf_cond", "-"))
                for table in child[3]:
                    if table[0] not in TABLES:
                        continue
                    template = templates.get(table[1][0], {}) if table[1] else {}
                    first = table[2].get("index_1", template.get("index_1"))
                    second = table[2].get("index_2", template.get("index_2"))
                    values = table[2].get("values")
                    if values is None:
                        raise SystemExit("FAIL read: %s: %s of %s has no values" % (path, table[0], base))
                    first = numbers(first) if first else [0.0]
                    second = numbers(second) if second else [0.0]
                    rows = [numbers([row]) for row in values]
                    if len(rows) == 1 and len(first) > 1 and len(rows[0]) == len(first):
                        rows = [[value] for value in rows[0]]
                        second = [0.0]
                    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
                        raise SystemExit("FAIL read: %s: %s of %s: %d x %d values for %d x %d indices"
                                         % (path, table[0], base, len(rows), len(rows[0]), len(first), len(second)))
                    key = base + (table[0],)
                    number = 0
                    while key + (number,) in arcs:
                        number += 1
                    arcs[key + (number,)] = (first, second, rows)
    walk(library, "-")
    return arcs


def lookup(table, x, y):
    first, second, rows = table

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        low, high = axis[position], axis[position + 1]
        return position, position + 1, (value - low) / (high - low) if high != low else 0.0

    i0, i1, fx = bracket(first, x)
    j0, j1, fy = bracket(second, y)
    top = rows[i0][j0] * (1 - fy) + rows[i0][j1] * fy
    bottom = rows[i1][j0] * (1 - fy) + rows[i1][j1] * fy
    return top * (1 - fx) + bottom * fx


def compare(reference, new, limit):
    faults = []
    old_arcs, new_arcs = read_arcs(reference), read_arcs(new)
    for key in sorted(set(old_arcs) ^ set(new_arcs)):
        faults.append("arc %s only in %s" % ("/".join(map(str, key)), reference if key in old_arcs else new))
    worst = (0.0, None)
    for key in sorted(set(old_arcs) & set(new_arcs)):
        a, b = old_arcs[key], new_arcs[key]
        xs = sorted(set(a[0]) | set(b[0]))
        ys = sorted(set(a[1]) | set(b[1]))
        xs = [x for x in xs if max(a[0][0], b[0][0]) <= x <= min(a[0][-1], b[0][-1])] or [a[0][0]]
        ys = [y for y in ys if max(a[1][0], b[1][0]) <= y <= min(a[1][-1], b[1][-1])] or [a[1][0]]
        difference = max(abs(lookup(a, x, y) - lookup(b, x, y)) for x in xs for y in ys)
        if difference > worst[0]:
            worst = (difference, key)
    shared = len(set(old_arcs) & set(new_arcs))
    if worst[0] > limit:
        faults.append("arc %s differs by %.2f ps, over %.0f ps" % ("/".join(map(str, worst[1])), worst[0], limit))
    label = "/".join(map(str, worst[1])) if worst[1] else "-"
    return faults, "%d tables of arcs compared, largest difference %.2f ps (%s)" % (shared, worst[0], label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.files) % 2:
        raise SystemExit("FAIL usage: the files come in pairs, reference then new")
    failed = False
    for reference, new in zip(arguments.files[0::2], arguments.files[1::2]):
        faults, summary = compare(reference, new, arguments.limit)
        print("%s %s against %s: %s" % ("FAIL" if faults else "PASS", new, reference, summary))
        for fault in faults:
            print("FAIL " + fault)
        failed = failed or bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

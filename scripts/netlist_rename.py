#!/usr/bin/env python3
"""Copy a gate-level netlist with instances renamed: each used spare flop takes the name of the
register that it holds in the patched RTL, so that the equivalence proof pairs them.

usage: netlist_rename.py NETLIST OUT SPARES_LIST
SPARES_LIST has a line 'instance register' for each renamed flop; lines with one word or a
leading '#' are skipped.
"""
import re
import sys


def main():
    netlist, out, listing = sys.argv[1:4]
    text = open(netlist).read()
    for line in open(listing):
        words = line.split()
        if len(words) != 2 or words[0].startswith("#"):
            continue
        instance, register = words
        pattern = re.compile(r"(?m)^(\s*\S+\s+)%s(\s*\()" % re.escape(instance))
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"FAIL {count} instances named {instance} in {netlist}")
        print(f"renamed {instance} to {register}")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()

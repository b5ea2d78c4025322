#!/usr/bin/env python3
"""Write a DEF that is the patched DEF with the wiring of the changed nets taken from the
DEF of their own routing session. Every other line of the patched DEF is kept as it is.

usage: def_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
"""
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(section):
    """Net name to its whole entry, from '    - name' up to the next one."""
    found = {}
    name = None
    for line in section.splitlines(keepends=True):
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            found[name] = line
        elif name is not None:
            found[name] += line
    return found


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    start, end = nets_section(patched)
    routed_start, routed_end = nets_section(routed)
    old = entries(patched[start:end])
    new = entries(routed[routed_start:routed_end])

    failed = False
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]") if name not in old else name
        if escaped not in old or escaped not in new:
            print(f"FAIL net {name} is missing from the patched or the routed DEF")
            failed = True
            continue
        if connections(old[escaped]) != connections(new[escaped]):
            print(f"FAIL net {name} has other connections in the routed DEF")
            failed = True
        if "ROUTED" not in new[escaped] and len(connections(new[escaped])) > 1:
            print(f"FAIL net {name} has no wires in the routed DEF")
            failed = True
        old[escaped] = new[escaped]
    if failed:
        sys.exit(1)

    section = patched[start:end]
    head = section[: section.index("    - ")]
    body = "".join(old.values())
    with open(out_path, "w") as out:
        out.write(patched[:start] + head + body + patched[end:])
    print(f"PASS {len(changed)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()

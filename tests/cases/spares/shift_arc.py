#!/usr/bin/env python3
"""Bad input of the Liberty comparison: a copy of a view with every value of the first delay
table of one pin's first timing group raised by a given number of ps.

    shift_arc.py IN.lib OUT.lib PIN PS
"""
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.find("pin(\"%s\")" % pin)
if start < 0:
    start = text.find("pin (%s)" % pin)
if start < 0:
    sys.exit("shift_arc: no pin %s in %s" % (pin, source))
table = re.compile(r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", re.S).search(text, start)
if not table:
    sys.exit("shift_arc: no delay table after pin %s" % pin)
values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda match: "%g" % (float(match.group(0)) + shift), table.group(2))
open(target, "w").write(text[:table.start(2)] + values + text[table.end(2):])
print("shift_arc: %s of pin %s raised by %g ps in %s" % (table.group(1), pin, shift, target))

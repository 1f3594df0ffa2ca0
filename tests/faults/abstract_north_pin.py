#!/usr/bin/env python3
# Deliberate test damage: the clk pin of the abstract moved to the north edge, for check_abstract
import os
import re

path = "build/oxt_ntt/views/oxt_ntt.lef"
with open(path) as handle:
    text = handle.read()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
start = text.index("  PIN clk\n")
end = text.index("  END clk\n", start)


def to_north(match):
    left, bottom, right, top = (float(value) for value in match.groups())
    return f"RECT  {left:g} {height - (top - bottom):g} {right:g} {height:g} ;"


pin, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", to_north, text[start:end], count=1)
if count != 1:
    raise SystemExit(f"abstract_north_pin: no RECT in the clk pin of {path}")
with open(path + ".damaged", "w") as handle:
    handle.write(text[:start] + pin + text[end:])
os.replace(path + ".damaged", path)
print(f"abstract_north_pin: clk moved to the north edge in {path}")

#!/usr/bin/env python3
# Deliberate test damage: the synthesized chip area grown by a fifth in the stat report, for check_utilization
import os
import re

path = "build/oxt_ntt/reports/synth_stat.txt"
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"(Chip area for module '\\?\S+': )([0-9.]+)",
                      lambda match: f"{match.group(1)}{float(match.group(2)) * 1.2:.6f}", text)
if count == 0:
    raise SystemExit(f"synth_area: no chip area line in {path}")
with open(path + ".damaged", "w") as handle:
    handle.write(text)
os.replace(path + ".damaged", path)
print(f"synth_area: {count} chip area lines grown in {path}")

#!/usr/bin/env python3
# Deliberate test damage: the parasitics of one net removed from the hand-off SS SPEF, for check_views_annotation
import os

path = "build/oxt_ntt/views/6_final_ss.spef"
dropped = None
with open(path) as source, open(path + ".damaged", "w") as target:
    skipping = False
    for line in source:
        if dropped is None and line.startswith("*D_NET"):
            dropped = line.split()[1]
            skipping = True
        if not skipping:
            target.write(line)
        elif line.startswith("*END"):
            skipping = False
os.replace(path + ".damaged", path)
print(f"spef_drop_net: {dropped} removed from {path}")

#!/usr/bin/env python3
# Deliberate test damage: every LVT cell of the synthesized netlist turned into its SLVT twin, for check_slvt_share
import os
import re

path = "build/oxt_ntt/1_synth.v"
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"\b(\w+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", text)
with open(path + ".damaged", "w") as handle:
    handle.write(text)
os.replace(path + ".damaged", path)
print(f"slvt_swap: {count} cells in {path}")

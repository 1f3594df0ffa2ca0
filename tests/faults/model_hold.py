#!/usr/bin/env python3
# Deliberate test damage: the FF model's rising hold requirement of in_data[0] lowered by 0.5 ps,
# inside the comparison's tolerance but below the block's, for check_timing_model
import os
import re

path = "build/oxt_ntt/views/oxt_ntt_ff.lib"
with open(path) as handle:
    text = handle.read()
start = text.index('pin("in_data[0]")')
hold = text.index("timing_type : hold_rising;", start)
match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, hold)
value = float(match.group(1)) - 0.5
text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
with open(path + ".damaged", "w") as handle:
    handle.write(text)
os.replace(path + ".damaged", path)
print(f"model_hold: in_data[0] rising hold now {value:.5f} ps in {path}")

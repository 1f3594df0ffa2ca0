#!/usr/bin/env python3
# Deliberate test damage: a 1 um square on one GDS layer of the top cell, for the layer checks
# usage: gds_shape.py GDS LAYER DATATYPE
import os
import sys

import klayout.db as kdb

path, layer, datatype = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
layout = kdb.Layout()
layout.read(path)
top = layout.top_cell()
micron = round(1 / layout.dbu)
top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(10 * micron, 10 * micron, 11 * micron, 11 * micron))

# written beside and moved over, so that a hard link to the original is left alone
layout.write(path + ".damaged.gds")
os.replace(path + ".damaged.gds", path)
print(f"gds_shape: 1 um square on {layer}/{datatype} in {path}")

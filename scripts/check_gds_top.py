#!/usr/bin/env python3
import sys

import klayout.db

path, expected = sys.argv[1], sys.argv[2]
layout = klayout.db.Layout()
layout.read(path)
tops = sorted(cell.name for cell in layout.top_cells())
print(f"{path}: top cells {', '.join(tops) or 'none'}")
if tops != [expected]:
    print(f"FAIL: the GDS must have exactly one top cell, {expected}")
    sys.exit(1)
print(f"PASS: one top cell, {expected}")

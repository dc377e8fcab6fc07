import re
import sys

cells = 0
area = 0.0
macros = 0
macro_area = 0.0
slvt = 0
with open(sys.argv[1]) as stat:
    for line in stat:
        match = re.match(r"\s+(\d+)\s+(\d[\d.]*(?:E[+-]?\d+)?)\s+(\w+)$", line)
        if not match or match.group(3) == "cells":
            continue
        count, cell_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if not name.endswith(("_L", "_R", "_SL")):
            macros += count
            macro_area += cell_area
            continue
        cells += count
        area += cell_area
        if name.endswith("_SL"):
            slvt += count

print("synthesis: %d cells, %.1f um2, and %d macros, %.1f um2 (Liberty area)" % (cells, area, macros, macro_area))
print("synthesis: SLVT %.1f%% of cells" % (100.0 * slvt / cells))

#!/usr/bin/env python3
import os
import re
import sys

counts = {}
areas = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+_ASAP7_\S+|fake\S+)$", line)
    if match:
        counts[match[3]] = int(match[1])
        areas[match[3]] = float(match[2])
    match = re.match(r"\s+(\d+)\s+-\s+(reduce_slice)$", line)
    if match:
        counts[match[2]] = int(match[1])

# Yosys prints macro areas to three digits, so they are taken from the LEF.
macros = {name for name in counts if name.startswith("fake")}
blocks = {name for name in counts if name == "reduce_slice"}
macro_area = 0.0
for name in macros:
    lef = open(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name + ".lef")).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
    macro_area += counts[name] * width * height

cells = {name: count for name, count in counts.items() if name not in macros | blocks}
total = sum(cells.values())
flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
cell_area = sum(area for name, area in areas.items() if name in cells)

print(f"cells {total}")
print(f"flops {flops}")
print(f"cell area {cell_area:.1f} um2")
print(f"macros {sum(counts[name] for name in macros)}, {macro_area:.1f} um2")
for name in sorted(blocks):
    print(f"blocks {counts[name]} {name}")
print(f"SLVT share {100.0 * slvt / max(total, 1):.1f}%")

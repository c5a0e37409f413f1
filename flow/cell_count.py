#!/usr/bin/env python3
import re
import sys

stat = open(sys.argv[1]).read()
rows = []
for section in re.split(r"^=== (.+) ===$", stat, flags=re.M)[1:]:
    rows.append(section)
modules = list(zip(rows[0::2], rows[1::2]))

print(f"{'module':<24} {'instance':<44} {'cells':>8} {'area um2':>10}")
total_cells = 0
total_area = 0.0
for name, body in modules:
    if name == "design hierarchy":
        continue
    match = re.search(r"^\s+(\d+)\s+([\d.E+]+)\s+cells$", body, flags=re.M)
    if not match:
        sys.exit(f"cell_count: no cell count for {name}")
    cells, area = int(match.group(1)), float(match.group(2))
    unit, _, instance = name.partition("$")
    instance = instance.split(".", 1)[1] if "." in instance else instance
    print(f"{unit:<24} {instance or '-':<44} {cells:>8} {area:>10.1f}")
    total_cells += cells
    total_area += area
print(f"{'total':<24} {'':<44} {total_cells:>8} {total_area:>10.1f}")

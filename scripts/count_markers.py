"""Counts the markers of a KLayout report database.

Usage: $PYTHON_EXE scripts/count_markers.py REPORT [LEFT_OUT_CELLS]

Every marker counts, except those reported inside a cell whose name matches
the regular expression LEFT_OUT_CELLS (for the kit's own macros, which
sign-off checks as black boxes). Those are counted apart and printed by rule
and cell, so that nothing is dropped silently. Exit 0 only when no counted
marker is left and the report holds its rule list.
"""
import re
import sys

import klayout.rdb as rdb

report = rdb.ReportDatabase("")
report.load(sys.argv[1])
left_out = re.compile(sys.argv[2]) if len(sys.argv) > 2 else None

# An empty rule list means the deck did not run to its end
categories = list(report.each_category())
if not categories:
    print(f"MARKERS FAIL: no rule categories in {sys.argv[1]}")
    sys.exit(1)

counted = {}
apart = {}
for item in report.each_item():
    rule = report.category_by_id(item.category_id())
    cell = report.cell_by_id(item.cell_id()).name()
    if left_out is not None and left_out.fullmatch(cell):
        key = (rule.name(), cell)
        apart[key] = apart.get(key, 0) + 1
    else:
        key = (rule.name(), rule.description)
        counted[key] = counted.get(key, 0) + 1

for (name, description), count in sorted(counted.items()):
    print(f"{name}: {count}  {description}")
for (name, cell), count in sorted(apart.items()):
    print(f"left out, inside {cell}: {name}: {count}")

total = sum(counted.values())
verdict = "PASS" if total == 0 else "FAIL"
tail = f", {sum(apart.values())} left out inside macros" if apart else ""
print(f"MARKERS {verdict}: {total} markers in {len(categories)} rules of {report.top_cell_name}{tail}")
sys.exit(0 if total == 0 else 1)

import sys

import klayout.rdb as rdb

report = rdb.ReportDatabase("")
report.load(sys.argv[1])

# An empty rule list means the deck did not run to its end
categories = list(report.each_category())
if not categories:
    print(f"MARKERS FAIL: no rule categories in {sys.argv[1]}")
    sys.exit(1)

total = 0
for category in categories:
    count = category.num_items()
    total += count
    if count:
        print(f"{category.name()}: {count}  {category.description}")

verdict = "PASS" if total == 0 else "FAIL"
print(f"MARKERS {verdict}: {total} markers in {len(categories)} rules of {report.top_cell_name}")
sys.exit(0 if total == 0 else 1)

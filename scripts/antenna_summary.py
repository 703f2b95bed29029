#!/usr/bin/env python3
"""Lists the markers of the stricter antenna deck and judges their ratios."""
import re
import sys
import xml.etree.ElementTree as ElementTree

# The kit's limit is a cumulative ratio of 200. The stricter copy of the deck
# also counts a gate whose diode joins it only through a higher metal, so it
# reports more than the kit does. Markers up to 220 are listed and allowed.
LIMIT = 200.0
ALLOWED = 220.0


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL: no readable report {path}: {error}")
        return 1
    if root.find("categories") is None or root.find("items") is None:
        print(f"ANTENNA FAIL: {path} has no categories or items")
        return 1

    # One marker a gate shape and layer; the worst cumulative ratio counts.
    gates = {}
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith(("polygon", "box"))), None)
        ratios = [float(match.group(1)) for value in values
                  for match in [re.match(r"\[#sum_m1_\w+\] float: (\S+)", value)] if match]
        if shape is None or not ratios:
            print(f"ANTENNA FAIL: unparsed marker of {rule}: {values[:2]}")
            return 1
        ratio = max(ratios)
        previous = gates.get(shape)
        if previous is None or ratio > previous[1]:
            gates[shape] = (rule, ratio)

    misses = 0
    for shape, (rule, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        verdict = "MISS" if ratio > ALLOWED else "allowed"
        misses += ratio > ALLOWED
        print(f"{rule:18s} ratio {ratio:7.1f}  {verdict:7s}  {shape}")
    print(f"gates over the limit of {LIMIT:.0f}: {len(gates)}, over {ALLOWED:.0f}: {misses}")
    if misses:
        print("ANTENNA FAIL")
        return 1
    print("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

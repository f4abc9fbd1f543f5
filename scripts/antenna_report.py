#!/usr/bin/env python3
"""Summarise a report of the strict antenna deck (make antenna-gds) and fail on any item.

Usage: antenna_report.py REPORT.lyrdb LABEL

Each item of the deck is one gate on one rule; a gate over the limit on several layers gives one item a layer. The
summary gives each gate once, with the rule and figure of its highest ratio, and the point at its centre in um.
Exit 0 with no item, 1 with any item, 2 if the report is missing or can't be read.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    path, label = sys.argv[1], sys.argv[2]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: antenna rule on the GDS, {label}: report {path} can't be read ({error})")
        return 2
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        print(f"FAIL: antenna rule on the GDS, {label}: report {path} has no categories or items")
        return 2
    rules = [category.findtext("name") for category in categories]
    if not any(rule and rule.startswith("Ant.b") for rule in rules):
        print(f"FAIL: antenna rule on the GDS, {label}: report {path} has no Ant.b rule, so the deck did not run")
        return 2

    gates = {}
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        polygon = None
        figures = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text
        if polygon is None:
            print(f"FAIL: antenna rule on the GDS, {label}: an item of {rule} has no shape")
            return 2
        points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        # The figure of the rule: the cumulative ratio named for its layer, else the highest one given
        cumulative = [key for key in figures if key.startswith("sum_")]
        figure = max((figures[key] for key in cumulative), default=max(figures.values(), default=0.0))
        key = (round(x, 3), round(y, 3))
        if key not in gates or figure > gates[key][1]:
            gates[key] = (rule, figure)

    if not gates:
        print(f"PASS: antenna rule on the GDS, {label}: no item in {len(rules)} rules")
        return 0
    print(f"FAIL: antenna rule on the GDS, {label}: {len(gates)} gates over a limit")
    for (x, y), (rule, figure) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        print(f"  {rule}: ratio {figure:.1f} at gate ({x:.3f}, {y:.3f}) um")
    return 1


if __name__ == "__main__":
    sys.exit(main())

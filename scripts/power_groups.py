#!/usr/bin/env python3
"""Area and power by cell class"""
import argparse
import collections
import json
import re
import sys

CLASSES = [
    "clock_trunk", "clock_tree", "clock_delay", "clock_gate", "register", "tie", "port_buffer", "hold_buffer",
    "repair_buffer", "logic", "sram", "antenna", "physical",
]
# Classes without a logic function, which may be missing from the power table
PHYSICAL = ("physical", "antenna")
TOLERANCE = 0.001


def fail(text):
    print(f"power_groups: FAIL: {text}")
    sys.exit(1)


def read_rows(path, header):
    try:
        with open(path) as table:
            lines = table.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}:1: expected the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}: {line[:80]!r}")
        rows.append((number, fields))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: not a number: {text!r}")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"{path}:{line}: not a finite number: {text!r}")
    return value


def read_classes(path):
    cells = {}
    for line, (name, group, master, area) in read_rows(path, ["instance", "class", "master", "area_um2"]):
        if group not in CLASSES:
            fail(f"{path}:{line}: unknown class {group!r}")
        # The power table gives names without the escapes
        plain = name.replace("\\", "")
        if plain in cells:
            fail(f"{path}:{line}: instance {plain} appears twice")
        cells[plain] = (group, master, number(path, line, area))
    return cells


def read_power(path):
    power = {}
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for line, fields in read_rows(path, header):
        name, cell = fields[:2]
        values = [number(path, line, text) for text in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            fail(f"{path}:{line}: the parts do not add up to the total")
        if name in power:
            fail(f"{path}:{line}: instance {name} appears twice")
        power[name] = (cell, values)
    return power


def read_report(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "cell_area_um2",
              "macro_area_um2"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return figures


def name_pattern(name):
    """Instance name with numbers and RTL paths folded, to show which tool named a cell"""
    tail = "_delayN" if re.search(r"_delay\d+$", name) else ""
    for prefix in ("clkbuf_", "clk_tap_", "clk_gates_", "clk_spine_", "clk_sram_channel_", "clk_sram_u"):
        if name.startswith(prefix):
            return prefix + "*" + tail
    if "." in name or name.startswith("u_"):
        return "(RTL path)" + ("*" + tail if tail else "")
    return re.sub(r"\d+", "N", name)


def join(cells, power):
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in CLASSES}
    physical_masters = {master for group, master, _ in cells.values() if group in PHYSICAL}
    unmatched = [name for name in power if name not in cells and power[name][0] not in physical_masters]
    if unmatched:
        fail(f"{len(unmatched)} instances of the power table are not in the class table, first {unmatched[0]}")
    missing = [name for name, cell in cells.items() if cell[0] not in PHYSICAL and name not in power]
    if missing:
        fail(f"{len(missing)} instances of the class table are not in the power table, first {missing[0]}")
    for name, (group, master, area) in cells.items():
        row = sums[group]
        row[0] += 1
        row[1] += area
        if name not in power:
            continue
        cell, values = power[name]
        if cell != master:
            fail(f"{name} is a {master} in the layout and a {cell} in the power table")
        for index, value in enumerate(values):
            row[2 + index] += value * 1e3
    return sums


def check(label, measured, expected):
    difference = abs(measured - expected) / max(abs(expected), 1e-12)
    verdict = "matches" if difference <= TOLERANCE else "DIFFERS"
    print(f"power_groups: {label} {measured:.4f} against the report's {expected:.4f}, {verdict} "
          f"({100 * difference:.3f}%)")
    return difference <= TOLERANCE


def print_table(sums):
    print(f"{'class':<14} {'cells':>7} {'area um2':>11} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total mW':>9} {'share':>6}")
    total = [sum(row[index] for row in sums.values()) for index in range(6)]
    for group in CLASSES:
        row = sums[group]
        if not row[0]:
            continue
        share = 100 * row[5] / total[5] if total[5] else 0.0
        # Round first, so that a tiny negative internal power does not print as -0.000
        internal, switching, row_total = (round(value, 3) + 0.0 for value in (row[2], row[3], row[5]))
        leakage = round(row[4], 4) + 0.0
        print(f"{group:<14} {row[0]:>7} {row[1]:>11.1f} {internal:>9.3f} {switching:>9.3f} {leakage:>9.4f} "
              f"{row_total:>9.3f} {share:>5.1f}%")
    print(f"{'all':<14} {total[0]:>7} {total[1]:>11.1f} {total[2]:>9.3f} {total[3]:>9.3f} {total[4]:>9.4f} "
          f"{total[5]:>9.3f}")


def print_names(cells, power):
    print("name patterns of the buffer and clock classes")
    print(f"  {'class':<14} {'pattern':<24} {'master':<22} {'cells':>6} {'area um2':>9} {'total mW':>9}")
    patterns = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (group, master, area) in cells.items():
        if group.startswith("clock") or group.endswith("buffer"):
            row = patterns[(group, name_pattern(name), master)]
            row[0] += 1
            row[1] += area
            row[2] += power[name][1][3] * 1e3
    for (group, pattern, master), (count, area, total) in sorted(patterns.items()):
        print(f"  {group:<14} {pattern:<24} {master:<22} {count:>6} {area:>9.1f} {total:>9.3f}")


def print_loads(path, cells, power):
    header = ["instance", "class", "master", "gated", "fanout", "register_clock_pins", "pin_cap_ff", "wire_cap_ff"]
    masters = collections.Counter()
    branches = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leaf_loads = collections.Counter()
    leaf_fanout = collections.Counter()
    leaf_masters = collections.Counter()
    tie_fanout = collections.Counter()
    bins = [10, 20, 30, 40, 60, 80, 120, 160]
    leaf_total = 0.0
    for line, fields in read_rows(path, header):
        name, group, master, gated = fields[:4]
        fanout, registers = (int(number(path, line, text)) for text in fields[4:6])
        load = number(path, line, fields[6]) + number(path, line, fields[7])
        plain = name.replace("\\", "")
        if plain not in cells or cells[plain][0] != group:
            fail(f"{path}:{line}: {name} is not of class {group} in the class table")
        if group == "tie":
            tie_fanout[fanout] += 1
            continue
        if not group.startswith("clock"):
            fail(f"{path}:{line}: a driver of class {group!r} in the load table")
        masters[(group, master)] += 1
        # A leaf buffer drives register clock pins alone
        leaf = group != "clock_gate" and fanout > 0 and registers == fanout
        row = branches[(group, "behind a gate" if gated == "1" else "free-running", "leaf" if leaf else "")]
        row[0] += 1
        row[1] += cells[plain][2]
        row[2] += power[plain][1][3] * 1e3
        if not leaf:
            continue
        leaf_masters[master] += 1
        leaf_fanout[fanout] += 1
        leaf_total += load
        low = 0
        label = f"{bins[-1]}+"
        for limit in bins:
            if load < limit:
                label = f"{low}-{limit}"
                break
            low = limit
        leaf_loads[label] += 1
    print("clock cells by master")
    for (group, master), count in sorted(masters.items()):
        print(f"  {group:<14} {master:<22} {count:>6}")
    print("clock cells by branch")
    for (group, branch, leaf), (count, area, total) in sorted(branches.items()):
        print(f"  {group:<14} {branch:<14} {leaf:<5} {count:>6} cells {area:>9.1f} um2 {total:>8.3f} mW")
    leaves = sum(leaf_masters.values())
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(leaf_masters.items()))
    print(f"leaf buffers (register clock pins only): {leaves}, {kinds}, "
          f"mean load {leaf_total / max(leaves, 1):.1f} fF")
    print("  fanout: " + ", ".join(f"{fanout}: {count}" for fanout, count in sorted(leaf_fanout.items())))
    order = [f"{low}-{high}" for low, high in zip([0] + bins, bins)] + [f"{bins[-1]}+"]
    print("  load fF (pin + wire, typical): " + ", ".join(f"{label}: {leaf_loads[label]}" for label in order
                                                          if leaf_loads[label]))
    print("tie cells by fanout: " + ", ".join(f"{fanout}: {count}" for fanout, count in sorted(tie_fanout.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("classes", help="class table from power_groups.tcl")
    parser.add_argument("power", help="instances.tsv of the sign-off's power step")
    parser.add_argument("report", help="report.json of the same sign-off run")
    parser.add_argument("--loads", help="load table from power_groups.tcl")
    parser.add_argument("--names", action="store_true", help="print the name patterns of each class")
    args = parser.parse_args()

    print(f"power_groups: classes {args.classes}")
    cells = read_classes(args.classes)
    print(f"power_groups: power {args.power}")
    power = read_power(args.power)
    figures = read_report(args.report)
    sums = join(cells, power)
    print(f"power_groups: {len(cells)} instances classified, {len(power)} in the power table")
    print_table(sums)

    # Hold the totals to the sign-off's own figures
    total = [sum(row[index] for row in sums.values()) for index in range(6)]
    cell_area = sum(row[1] for group, row in sums.items() if group not in ("physical", "sram"))
    checks = [
        check("power mW", total[5], figures["power_mw"]),
        check("internal mW", total[2], figures["internal_power_mw"]),
        check("switching mW", total[3], figures["switching_power_mw"]),
        check("leakage mW", total[4], figures["leakage_power_mw"]),
        check("cell area um2", cell_area, figures["cell_area_um2"]),
        check("macro area um2", sums["sram"][1], figures["macro_area_um2"]),
    ]
    if args.names:
        print_names(cells, power)
    if args.loads:
        print_loads(args.loads, cells, power)
    if not all(checks):
        fail("the totals differ from the sign-off report")
    print("power_groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

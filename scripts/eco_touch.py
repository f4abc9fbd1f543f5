#!/usr/bin/env python3
"""ECO touch and area count"""
import argparse
import sys


def read_table(path):
    cells = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            parts = line.strip().rsplit(" ", 6)
            if len(parts) != 7:
                raise SystemExit(f"{path}:{number}: unreadable line: {line.strip()!r}")
            name, master, x, y, kind, area, role = parts
            if kind not in ("cell", "fill", "macro"):
                raise SystemExit(f"{path}:{number}: unknown kind {kind!r}")
            # Leave out fill, which every round lays again around its changes
            if kind != "cell":
                continue
            name = name[1:-1] if name.startswith("{") and name.endswith("}") else name
            cells[name] = (master, int(x), int(y), float(area), role)
    if not cells:
        raise SystemExit(f"{path}: no standard cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--max-touched-pct", type=float, default=5.0)
    parser.add_argument("--max-area-pct", type=float, default=3.0)
    args = parser.parse_args()

    base = read_table(args.base)
    eco = read_table(args.eco)
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    # Count each instance once, a resized cell that also moved as resized
    resized = []
    moved = []
    for name in eco:
        if name not in base:
            continue
        if eco[name][0] != base[name][0]:
            resized.append(name)
        elif eco[name][1:3] != base[name][1:3]:
            moved.append(name)

    base_area = sum(cell[3] for cell in base.values())
    eco_area = sum(cell[3] for cell in eco.values())
    touched = len(added) + len(removed) + len(resized) + len(moved)
    touched_pct = 100.0 * touched / len(base)
    area_pct = 100.0 * (eco_area - base_area) / base_area

    print(f"eco_touch: base {len(base)} standard cells, {base_area:.1f} um2")
    print(f"eco_touch: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"eco_touch: touched {touched} cells, {touched_pct:.2f}% of the base (limit {args.max_touched_pct}%)")
    print(f"eco_touch: area added {eco_area - base_area:.1f} um2, {area_pct:.2f}% of the base (limit {args.max_area_pct}%)")
    failed = False
    if touched_pct > args.max_touched_pct:
        print("eco_touch: FAIL: too many cells touched")
        failed = True
    if area_pct > args.max_area_pct:
        print("eco_touch: FAIL: too much area added")
        failed = True
    if not failed:
        print("eco_touch: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

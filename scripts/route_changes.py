#!/usr/bin/env python3
"""Routing changes between two DEF files of one design."""
import sys


def read_nets(path):
    """Return each net's sorted connections and its routing text."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"route_changes: {path} has no NETS section")
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0]
        options = entry.find("+ ")
        connections = entry[:options] if options > 0 else entry
        route = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        nets[name] = (" ".join(sorted(connections.replace("\n", " ").split(")"))), route)
    if not nets:
        raise SystemExit(f"route_changes: {path} lists no net")
    return nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: route_changes.py START.def FINAL.def")
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    common = [name for name in start if name in final]
    pins = [name for name in common if start[name][0] != final[name][0]]
    rerouted = [name for name in common if start[name][0] == final[name][0] and start[name][1] != final[name][1]]
    clocks = [name for name in rerouted if name.startswith(("clknet", "delaynet"))]
    print(f"route_changes: {sys.argv[1]} to {sys.argv[2]}")
    print(f"route_changes: {len(set(final) - set(start))} new nets, {len(set(start) - set(final))} removed, "
          f"{len(pins)} nets with changed pins, {len(rerouted)} rerouted with the same pins, {len(clocks)} of them "
          f"clock nets")
    for name in rerouted:
        print(f"rerouted {name}")


if __name__ == "__main__":
    main()

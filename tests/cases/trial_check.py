#!/usr/bin/env python3
# Pass criterion of the trial integration
import re
import sys
from pathlib import Path

run = Path(sys.argv[1])
abstract = Path(sys.argv[2])
failures = []


def fail(message):
    failures.append(message)
    print(f"trial_check: FAIL {message}")


def read(name):
    path = run / name
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    return path.read_text()


def lines_of(name):
    text = read(name)
    return None if text is None else [line for line in text.splitlines() if line.strip()]


# Count the block's signal pins in the abstract
text = abstract.read_text()
supplies = re.findall(r"^  PIN \S+\n(?:    .*\n)*?    USE (?:POWER|GROUND) ;", text, re.M)
signal_pins = len(re.findall(r"^  PIN ", text, re.M)) - len(supplies)
print(f"trial_check: {signal_pins} signal pins in {abstract}")

# Read the trial's own summary
summary = {}
for line in lines_of("summary.txt") or []:
    key, _, value = line.partition(" ")
    summary[key] = value
numbers = {}
for key in ("signal_nets", "routed_nets", "open_nets", "blocked_nets", "antenna_nets", "supply_faults",
            "wall_seconds"):
    if not re.fullmatch(r"\d+", summary.get(key, "")):
        fail(f"summary.txt has no count {key}")
    else:
        numbers[key] = int(summary[key])

# Every net routed and joined to its block pin
if numbers.get("signal_nets") != signal_pins:
    fail(f"{numbers.get('signal_nets')} top nets for {signal_pins} block signal pins")
if numbers.get("routed_nets") != signal_pins:
    fail(f"{numbers.get('routed_nets')} of {signal_pins} nets routed")
open_lines = lines_of("open_nets.rpt")
if open_lines is not None and (numbers.get("open_nets") != 0 or open_lines):
    fail(f"{numbers.get('open_nets')} open nets, first: {open_lines[:3]}")
clearance_lines = lines_of("clearance.rpt")
if clearance_lines is not None and (numbers.get("blocked_nets") != 0 or clearance_lines):
    fail(f"{numbers.get('blocked_nets')} nets within spacing of a block obstruction, first: {clearance_lines[:3]}")

# Router ends with no violations, by its log and by its report
router_violations = None
log = read("route.log")
if log is not None:
    if summary.get("router_error") != "none" or re.search(r"^\[ERROR|^Error", log, re.M):
        fail(f"the router or the script stopped: {summary.get('router_error')}")
    if "[INFO DRT-0198] Complete detail routing." not in log:
        fail("detailed routing did not complete")
    counts = re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", log)
    router_violations = counts[-1] if counts else None
    if not counts:
        fail("route.log gives no violation count")
    elif int(counts[-1]) != 0:
        fail(f"router ends with {counts[-1]} violations")
    drc = read("route_drc.rpt")
    if drc is not None:
        reported = len(re.findall(r"^\s*violation type:", drc, re.M))
        if counts and reported != int(counts[-1]):
            fail(f"route_drc.rpt lists {reported} violations where the log gives {counts[-1]}")
        if drc.strip() and reported == 0:
            fail("route_drc.rpt has lines that are not violations")

    # Antenna check, by its log and by the summary
    nets = re.findall(r"\[INFO ANT-0002\] Found (\d+) net violations\.", log)
    pins_found = re.findall(r"\[INFO ANT-0001\] Found (\d+) pin violations\.", log)
    if not nets or not pins_found:
        fail("route.log gives no antenna count")
    elif int(nets[-1]) != numbers.get("antenna_nets") or int(nets[-1]) != 0 or int(pins_found[-1]) != 0:
        fail(f"antenna violations on {nets[-1]} nets and {pins_found[-1]} pins")
    read("antenna.rpt")

# Supply straps joined at both ends and clear of the obstructions
supply = lines_of("supply.rpt")
if supply is not None:
    pattern = re.compile(r"(VDD|VSS): (\d+) straps, (\d+) of (\d+) ends joined, (\d+) of (\d+) shapes joined, "
                         r"(\d+) near obstructions")
    for line in supply:
        if not pattern.fullmatch(line):
            fail(f"supply: {line}")
    for net in ("VDD", "VSS"):
        found = [pattern.fullmatch(line) for line in supply if line.startswith(f"{net}: ")]
        found = [match for match in found if match]
        if len(found) != 1:
            fail(f"supply.rpt has no summary of {net}")
            continue
        straps, ends, all_ends, joined, shapes, near = (int(value) for value in found[0].groups()[1:])
        if straps == 0 or ends != all_ends or all_ends != 2 * straps or joined != shapes or near != 0:
            fail(f"supply: {found[0].group(0)}")
    if numbers.get("supply_faults") != 0:
        fail(f"{numbers.get('supply_faults')} supply faults")

# Merged layout written
gds_log = read("gds.log")
if gds_log is not None and not re.search(r"^gds: wrote \S+, 0 errors$", gds_log, re.M):
    fail("the merged GDS was not written cleanly")

print(f"trial_check: nets {numbers.get('signal_nets')}, routed {numbers.get('routed_nets')}, "
      f"open {numbers.get('open_nets')}, near obstructions {numbers.get('blocked_nets')}, "
      f"router violations {router_violations}, antenna nets {numbers.get('antenna_nets')}, "
      f"supply faults {numbers.get('supply_faults')}, wall time {numbers.get('wall_seconds')} s")
if failures:
    print(f"trial_check: FAIL {run}, {len(failures)} findings")
    sys.exit(1)
print(f"trial_check: PASS {run}")

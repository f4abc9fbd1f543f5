#!/usr/bin/env python3
"""Compare a recovery round's session slack with its extraction, endpoint by endpoint."""
import statistics
import sys


def load(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            name, value = line.split()
            slacks[name] = float(value)
    return slacks


session, extracted, before = (load(path) for path in sys.argv[1:4])
common = [name for name in session if name in extracted and name in before]
if not common:
    sys.exit("compare_slack: no endpoint in all three lists")
loss = [extracted[name] - session[name] for name in common]
print(f"endpoints in all three lists: {len(common)}")
print(f"extracted - session: mean {statistics.mean(loss):.4f} min {min(loss):.4f} max {max(loss):.4f} ns")
print(f"losing over 20 ps: {sum(1 for x in loss if x < -0.02)}, over 50 ps: {sum(1 for x in loss if x < -0.05)}")
for name in sorted(common, key=lambda name: extracted[name])[:8]:
    print(f"{name:60s} input {before[name]:.4f} session {session[name]:.4f} extracted {extracted[name]:.4f}")

#!/usr/bin/env python3
import argparse
import math
import sys

# Input checks of the Liberty are the block's own to the table's rounding. Clock-to-output arcs
# may read pessimistic by up to 1% of the period, since the boundary constraints derate the whole
# arc by the cell factor where the block derates wires by less. Nothing may read optimistic.
INPUT_TOLERANCE = 0.5
OPTIMISM_TOLERANCE = 0.5
PESSIMISM_SHARE = 0.01

# The resets are bounded from the port with no clock latency, which a Liberty check cannot
# express, and a clock port's slack mixes every path of its clock.
NOT_JUDGED = {
    "clk": "clock port",
    "rp_clk": "clock port",
    "rst_n": "reset, bounded by its budget in the boundary constraints",
    "rp_rst_n": "reset, bounded by its budget in the boundary constraints",
}


def read_table(path):
    table = {}
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"FAIL: {path} was not written ({error.strerror})")
    with source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL: {path}:{number}: unreadable line {line.rstrip()!r}")
            name, direction, setup, hold = fields
            try:
                table[name] = (direction, float(setup), float(hold))
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: unreadable slack in {line.rstrip()!r}")
    if not table:
        sys.exit(f"FAIL: {path} lists no port")
    return table


parser = argparse.ArgumentParser()
parser.add_argument("corner")
parser.add_argument("top")
parser.add_argument("block")
parser.add_argument("--period", type=float, required=True)
arguments = parser.parse_args()

top = read_table(arguments.top)
block = read_table(arguments.block)
pessimism = PESSIMISM_SHARE * arguments.period
failures = []
if set(top) != set(block):
    for name in sorted(set(block) - set(top)):
        failures.append(f"{name}: a port of the block that the top does not time")
    for name in sorted(set(top) - set(block)):
        failures.append(f"{name}: a port of the top that the block does not have")

worst = {}
timed = 0
untimed = 0
for name in sorted(set(top) & set(block)):
    if name in NOT_JUDGED:
        print(f"not judged: {name} ({NOT_JUDGED[name]}), top {top[name][1]:.2f}, block {block[name][1]:.2f}")
        continue
    direction = block[name][0]
    for index, check in ((1, "setup"), (2, "hold")):
        at_top, at_block = top[name][index], block[name][index]
        if math.isinf(at_top) and math.isinf(at_block):
            untimed += 1
            continue
        if math.isinf(at_top) or math.isinf(at_block):
            failures.append(f"{name} {check}: arc present in one view only (top {at_top}, block {at_block})")
            continue
        timed += 1
        difference = at_top - at_block
        key = (direction, check)
        if key not in worst or abs(difference) > abs(worst[key][0]):
            worst[key] = (difference, name)
        if direction == "input":
            low, high = -INPUT_TOLERANCE, INPUT_TOLERANCE
        else:
            low, high = -pessimism, OPTIMISM_TOLERANCE
        if not low <= difference <= high:
            failures.append(f"{name} {check}: top {at_top:.2f} ps, block {at_block:.2f} ps, "
                            f"difference {difference:+.2f} outside {low:+.2f} to {high:+.2f}")

for (direction, check), (difference, name) in sorted(worst.items()):
    print(f"{arguments.corner} {direction} {check}: worst difference {difference:+.3f} ps at {name}")
print(f"{arguments.corner}: {timed} port checks compared, {untimed} without an arc in either view")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"PASS: Liberty of {arguments.corner} agrees with the block's own timing")

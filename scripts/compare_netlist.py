#!/usr/bin/env python3
import re
import sys

# A cell instance of the written netlist: MASTER NAME ( .PIN(NET), ... );
# Names may be escaped, from a backslash to the next space.
NAME = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s*({NAME})\s*\((.*)\);\s*$", re.S)
BIT = rf"{NAME}(?:\[\d+\])?"
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(\{{[^}}]*\}}|{BIT})?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    pins = {}
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or statement.split()[0] in KEYWORDS or statement.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"FAIL: {path}: statement not read: {statement[:120]!r}")
        master, name, body = plain(match.group(1)), plain(match.group(2)), match.group(3)
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                # a bus of a macro, most significant bit first
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    if not re.fullmatch(BIT, bit + " " if bit.startswith("\\") else bit):
                        sys.exit(f"FAIL: {path}: bit {bit!r} of {name}/{plain(pin)} not read")
                    pins[(name, f"{plain(pin)}[{len(bits) - 1 - index}]")] = plain(bit)
            elif net:
                pins[(name, plain(pin))] = plain(net)
    return cells, pins


def read_database(path):
    cells = {}
    physical = {}
    pins = {}
    with open(path) as source:
        for line in source:
            # the database escapes the brackets in names that Verilog escapes whole
            fields = re.sub(r"\\(.)", r"\1", line.rstrip("\n")).split("\t")
            if len(fields) == 2:
                cells[fields[0]] = fields[1]
            elif len(fields) == 3 and fields[2] == "physical":
                physical[fields[0]] = fields[1]
            elif len(fields) == 4:
                pins[(fields[0], fields[2])] = fields[3]
            else:
                sys.exit(f"FAIL: {path}: unreadable line {line.rstrip()!r}")
    return cells, physical, pins


netlist_cells, netlist_pins = read_netlist(sys.argv[1])
database_cells, database_physical, database_pins = read_database(sys.argv[2])
failures = []
for name in sorted(set(database_cells) - set(netlist_cells))[:20]:
    failures.append(f"{name} ({database_cells[name]}) is in the database, not in the netlist")
for name in sorted(set(netlist_cells) - set(database_cells))[:20]:
    failures.append(f"{name} ({netlist_cells[name]}) is in the netlist, not in the database")
for name in sorted(set(netlist_cells) & set(database_cells)):
    if netlist_cells[name] != database_cells[name]:
        failures.append(f"{name} is {netlist_cells[name]} in the netlist, {database_cells[name]} in the database")
# Nets are compared as the sets of pins that they join, since the netlist may name a net that
# runs to a port by the port.
def groups(pins):
    joined = {}
    for pin, net in pins.items():
        joined.setdefault(net, set()).add(pin)
    return {frozenset(members) for members in joined.values()}
netlist_groups = groups(netlist_pins)
database_groups = groups(database_pins)
differing = netlist_groups ^ database_groups
for members in sorted(differing, key=lambda group: sorted(group))[:20]:
    side = "netlist" if members in netlist_groups else "database"
    failures.append(f"a net joins {sorted(members)[:4]} ({len(members)} pins) in the {side} only")
# The netlist with physical cells must hold every cell of the database, fill, decap and taps too.
if len(sys.argv) > 3:
    physical_cells, _ = read_netlist(sys.argv[3])
    expected = {**database_cells, **database_physical}
    for name in sorted(set(expected) ^ set(physical_cells))[:20]:
        failures.append(f"{name} is in only one of the database and the netlist with physical cells")
    for name in sorted(set(expected) & set(physical_cells)):
        if expected[name] != physical_cells[name]:
            failures.append(f"{name} is {physical_cells[name]} in the netlist with physical cells, {expected[name]} in the database")
    print(f"cells with physical ones: {len(physical_cells)} in that netlist, {len(expected)} in the database")
print(f"cells: {len(netlist_cells)} in the netlist, {len(database_cells)} in the database without physical cells")
print(f"nets with cell pins: {len(netlist_groups)} in the netlist, {len(database_groups)} in the database")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print("PASS: the netlist holds the database's cells and nets")

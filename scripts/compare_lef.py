#!/usr/bin/env python3
import sys

lef_path, shapes_path = sys.argv[1], sys.argv[2]
units = 1000

# pin shapes of the abstract
lef = {}
obstructions = {}
size = None
pin = None
layer = None
in_obstruction = False
with open(lef_path) as source:
    for number, line in enumerate(source, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            lef.setdefault(pin, set())
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
        elif (pin or in_obstruction) and words[0] == "LAYER":
            layer = words[1]
        elif (pin or in_obstruction) and words[0] == "RECT":
            try:
                box = tuple(round(float(word) * units) for word in words[1:5])
            except ValueError:
                sys.exit(f"FAIL: {lef_path}:{number}: unreadable shape {line.strip()!r}")
            if pin:
                lef[pin].add((layer,) + box)
            else:
                obstructions.setdefault(layer, set()).add(box)

# pin shapes of the database
database = {}
with open(shapes_path) as source:
    for number, line in enumerate(source, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL: {shapes_path}:{number}: unreadable line {line.rstrip()!r}")
        database.setdefault(fields[0], set()).add((fields[1],) + tuple(int(field) for field in fields[2:]))

failures = []
die = database.pop("*die*", set())
if len(die) != 1:
    failures.append("the database gave no die area")
elif size is None or next(iter(die))[1:] != (0, 0) + size:
    failures.append(f"the LEF's SIZE {size} is not the die {sorted(die)}")
# Signal layers and the M8 straps are blocked over the whole die, and M9 is left to the supply pins.
for blocked in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"):
    if size and (0, 0) + size not in obstructions.get(blocked, set()):
        failures.append(f"{blocked} is not blocked over the whole die")
if "M9" in obstructions:
    failures.append("M9 has an obstruction over the supply pins")
for name in sorted(set(database) - set(lef)):
    failures.append(f"{name} is a pin of the database, not of the LEF")
for name in sorted(set(lef) - set(database)):
    failures.append(f"{name} is a pin of the LEF, not of the database")
for name in sorted(set(lef) & set(database)):
    if lef[name] != database[name]:
        missing = sorted(database[name] - lef[name])[:2]
        extra = sorted(lef[name] - database[name])[:2]
        failures.append(f"{name}: shapes differ (database only {missing}, LEF only {extra})")
shapes = sum(len(boxes) for boxes in lef.values())
print(f"LEF pins: {len(lef)} with {shapes} shapes, database pins: {len(database)}, size {size}, "
      f"blocked: {' '.join(sorted(obstructions))}")
for failure in failures[:40]:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print("PASS: every pin of the LEF has the database's layers and shapes")

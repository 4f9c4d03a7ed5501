#!/usr/bin/env python3

import re
import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "die": "#000000",
    "cell": "#a9c3dd",
    "flop": "#2f5f8f",
    "macro": "#c8a24a",
    "pin": "#c0392b",
}


def kit_lefs(kit_tcl):
    text = open(kit_tcl).read()
    files = []
    for name in ("kit_cell_lefs", "kit_macro_lefs"):
        match = re.search(r"set %s \{?([^}\n]*)\}?" % name, text)
        files += match.group(1).split()
    return files


def master_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(
            r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        components.append((master, float(x) / units, float(y) / units, orient))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if placed:
            pins.append((float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, components, pins


def main(def_file, png_file, kit_tcl="build/kit/kit.tcl", width=800):
    sizes = master_sizes(kit_lefs(kit_tcl))
    die, components, pins = read_def(def_file)

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("layout")
    layers = {name: picture.layer(index, 0) for index, name in enumerate(STYLES)}
    canvas.shapes(layers["die"]).insert(db.DBox(*die))
    for master, x, y, orient in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith(("fakeram", "fakeregfile")):
            kind = "macro"
        elif master.startswith(("SDF", "DFF", "ICG")):
            kind = "flop"
        else:
            kind = "cell"
        canvas.shapes(layers[kind]).insert(db.DBox(x, y, x + w, y + h))
    for x, y in pins:
        canvas.shapes(layers["pin"]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, colour) in enumerate(STYLES.items()):
        node = lay.LayerProperties()
        node.source = "%d/0@1" % index
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 8
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main(*sys.argv[1:3])

# Run by KLayout: klayout -zz -r flow/gds_merge.py -rd def_file=... -rd out=... -rd lyt=...
#   -rd lefs="..." -rd gds="..." -rd allow_empty=REGEX
import os
import re
import sys

import pya

tech = pya.Technology.create_technology("riesa_dni_merge")
tech.load(lyt)
options = tech.load_layout_options
# The reader counts relative LEF paths from the DEF's folder, so they are made absolute. It hands
# out a copy of its LEF/DEF settings, which goes back once changed.
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views from the PDK's GDS, each taking the place of the abstract that the LEF gave
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# Only the LEF macros are replaced; the vias of the DEF keep the geometry read with it.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

missing = []
filled = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    if source is None:
        if re.fullmatch(allow_empty, cell.name):
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    filled += 1

if missing:
    print("gds merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print("gds merge: %d cells from the PDK's GDS, written to %s" % (filled, out))

# Stream the routed DEF to GDS with the cells' own layouts, in KLayout
# (klayout -zz -rd def_file=... -rd out=... -rd tech=... -rd lefs=... -rd gds=... -rd empty=... [-rd blocks=NAME=GDS]
# -r merge_gds.py)

import re
import sys

import pya


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.M))
    return names


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# Absolute LEF paths, because the technology's own are relative to the DEF's
# folder and a miss there only loses the vias with a warning.
lef_files = lefs.split()
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader draws every cell from its LEF. Those cells are emptied and
# then filled from the cells' GDS; via cells keep what the reader drew.
masters = lef_macros(lef_files)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for path in gds.split():
    layout.read(path)

# Hardened blocks come from their own GDS. Each is read apart and copied in with its
# whole hierarchy, so that its cells and vias never merge with the top's of the same name.
for entry in globals().get("blocks", "").split():
    name, _, path = entry.partition("=")
    target = layout.cell(name)
    if target is None:
        sys.exit(f"merge_gds: the layout has no cell {name}")
    source = pya.Layout()
    source.read(path)
    source_top = source.cell(name)
    if source_top is None:
        sys.exit(f"merge_gds: {path} has no cell {name}")
    target.clear()
    target.copy_tree(source_top)
    print(f"merge_gds: {name} from {path}")
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# Only the register files may stay empty: they have no layout and are black
# boxes to the decks.
allowed_empty = re.compile(empty)
problems = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
        else:
            problems.append(cell.name)
if problems:
    sys.exit(f"merge_gds: no layout for {len(problems)} cells, such as {sorted(problems)[:5]}")

# Every via layer between M1 and M6 must have shapes, or the vias were lost.
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}
for name, number in via_layers.items():
    layer = layout.find_layer(number, 0)
    if layer is None or top.begin_shapes_rec(layer).at_end():
        sys.exit(f"merge_gds: no shapes on {name} ({number}/0): the vias were lost")

# Written without the library's time stamps, so that the same layout gives the same file
# and sign-off's record of a level's GDS holds across rebuilds.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"merge_gds: wrote {out}, top cell {top.name}, {len(list(top.called_cells()))} cells")

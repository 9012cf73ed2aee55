# Stream of a routed level: its DEF merged with the GDS of its cells and blocks
#   klayout -zz -r flow/gds.py -rd def_file=DEF -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd out=GDS
# Memories have no layout in the kit and stay empty, as in the stock flow.
import os
import re
import sys

import pya

empty_allowed = re.compile(r"fakeram.*")

technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
# The technology's LEF paths count from the DEF's folder, so a DEF from another
# folder would lose its vias with only a warning. We name every LEF in full.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader fills each cell from its LEF abstract; the GDS replaces that.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Cells the DEF has already met take their first definition only, so that a
# block's GDS does not add its standard cells a second time.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1

# Every via that the DEF's signal routing names must be in the stream; a via
# whose LEF was not found is dropped with only a warning.
with open(def_file) as stream:
    text = stream.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
named = {}
for via in re.findall(r"\)\s+([A-Za-z]\w*)", nets):
    if via not in ("RECT", "NEW", "MASK", "VIRTUAL"):
        named[via] = named.get(via, 0) + 1
placed = {}
for inst in top.each_inst():
    if inst.cell.name.startswith("VIA_"):
        placed[inst.cell.name[4:]] = placed.get(inst.cell.name[4:], 0) + inst.size()
for via, count in sorted(named.items()):
    print(f"gds: via {via}: {count} in signal routing, {placed.get(via, 0)} in the stream")
    if placed.get(via, 0) < count:
        print(f"gds: via {via} was lost")
        errors += 1
print(f"gds: {sum(named.values())} signal vias, {sum(placed.values())} vias in the stream")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
output.write(out)
print(f"gds: wrote {out} with {output.cells()} cells")
sys.exit(1 if errors else 0)

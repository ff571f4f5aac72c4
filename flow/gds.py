# Streams a routed DEF with the layouts of its cells into one GDS file. Run by KLayout with
# -rd in_def, top, out, lyt (the platform's .lyt), lefs, gds, allow_empty and blocks, a list
# of NAME=GDS pairs for this project's hardened blocks.
import re
import sys

import pya


def words(value):
    return value.split() if value else []


technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The .lyt names its LEF files relative to the DEF's folder, so they are given here in full;
# a LEF that is not found leaves the signal vias out of the stream with only a warning.
options.lefdef_config.lef_files = words(lefs)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)

# CELLS FROM THEIR OWN LAYOUTS
# Every cell that the DEF made from a LEF is emptied and filled from the kit's GDS. Vias and
# fill that the DEF itself drew stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in words(gds):
    layout.read(path)

# Two cells of one name are the same only with the same shapes on every layer: the router
# names vias by their cuts, and the partition's and the top's vias of one name have different
# metal, which put 4,003 M4 width markers into the merged top of R24.
def shapes_of(cell):
    found = []
    for layer in layout.layer_indexes():
        found.append(sorted(str(shape.polygon) for shape in cell.shapes(layer).each() if shape.polygon is not None))
    return found


# HARDENED BLOCKS
# A block's GDS is read on its own and copied under the emptied block cell. Its standard cells
# and vias that the top holds already, with the same shapes, are then taken from the top's copy.
for pair in words(blocks):
    name, path = pair.split("=", 1)
    block_layout = pya.Layout()
    block_layout.read(path)
    source = block_layout.cell(name)
    target = layout.cell(name)
    if source is None or target is None:
        print(f"[ERROR] block {name} is missing in {path} or in the DEF")
        sys.exit(1)
    before = {cell.cell_index() for cell in layout.each_cell()}
    target.copy_tree(source)
    # Matches are found once a cell, before any instance changes. Changing instances between
    # reads of bbox() updated the whole layout each time, and the merge of a routed partition
    # had not ended after 40 minutes.
    replacement = {}
    for copy in layout.each_cell():
        if copy.cell_index() in before:
            continue
        base = re.sub(r"\$\d+$", "", copy.name)
        original = layout.cell(base) if base != copy.name else None
        if original is not None and original.cell_index() in before and \
                original.bbox() == copy.bbox() and original.child_instances() == copy.child_instances() and \
                shapes_of(original) == shapes_of(copy):
            replacement[copy.cell_index()] = original.cell_index()
    layout.start_changes()
    for inst in list(target.each_inst()):
        if inst.cell_index in replacement:
            inst.cell_index = replacement[inst.cell_index]
    layout.end_changes()
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in before and cell.parent_cells() == 0 and cell.cell_index() != top_cell.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

# CHECKS
errors = 0
pattern = re.compile(allow_empty) if allow_empty else None
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top_cell.cell_index():
        if pattern is not None and pattern.match(cell.name):
            print(f"[WARNING] {cell.name} has no layout and stays empty")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The stream carries no dates, so an unchanged layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"[INFO] wrote {out} with {layout.cells()} cells")
sys.exit(1 if errors else 0)

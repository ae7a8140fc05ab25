# Stream a routed DEF to GDS with the cells' and the hardened blocks' GDS
# merged in, each cell drawn once.
#
# Run by KLayout: klayout -zz -r merge_gds.py -rd design=TOP -rd def=DEF
#   -rd tech=LYT -rd cells="GDS ..." -rd blocks="GDS ..." -rd out=GDS
#   [-rd allow_empty=REGEX]
#
# The stock merge adds each file's cells to those of the same name that it
# already holds. A block's GDS carries its own copy of every standard cell
# that it uses, and of the vias that its DEF defined, so that merge drew
# each shared standard cell twice, and where the top's DEF defined a via of
# the same name with other shapes, the two were drawn as one. Here a cell
# that is already drawn is kept once when the new file draws it the same; a
# via of the top's own DEF that a block draws differently is renamed in the
# top; any other difference stops the merge.

import re
import sys

import pya

design = globals().get("design")
def_file = globals().get("def")
tech_file = globals().get("tech")
out_file = globals().get("out")
cell_files = globals().get("cells", "").split()
block_files = globals().get("blocks", "").split()
allow_empty = globals().get("allow_empty", "")

for name, value in (("design", design), ("def", def_file), ("tech", tech_file), ("out", out_file)):
    if not value:
        print(f"[ERROR] merge_gds: -rd {name} is missing")
        sys.exit(1)

errors = 0


def fail(message):
    global errors
    print(f"[ERROR] merge_gds: {message}")
    errors += 1


def shape_key(shape):
    """A shape as a polygon, so that a box and the same polygon compare equal."""
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    return str(shape)


def content(layout, cell):
    """The cell's own shapes by layer and datatype, and its instances."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        if items:
            key = (info.layer, info.datatype)
            shapes[key] = shapes.get(key, []) + items
    insts = sorted(
        (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        for inst in cell.each_inst())
    return {key: sorted(value) for key, value in shapes.items()}, insts


tech = pya.Technology()
tech.load(tech_file)
def_options = tech.load_layout_options

main = pya.Layout()
main.read(def_file, def_options)
top = main.cell(design)
if top is None:
    print(f"[ERROR] merge_gds: the DEF holds no cell {design}")
    sys.exit(1)

# The DEF draws the library cells and blocks as abstracts: empty them, and
# let the GDS files draw them
for cell in main.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cell.ghost_cell = True

skip_options = pya.LoadLayoutOptions()
skip_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell

kept = 0
renamed = 0
for path in cell_files + block_files:
    incoming = pya.Layout()
    incoming.read(path)
    for cell in incoming.each_cell():
        there = main.cell(cell.name)
        if there is None or there.is_ghost_cell():
            continue
        if content(incoming, cell) == content(main, there):
            kept += 1
            continue
        if there.name.startswith("VIA_") and there.cell_index() != top.cell_index():
            new_name = f"{design}_{there.name}"
            print(f"[INFO] merge_gds: {path} draws {there.name} otherwise: the top's is renamed {new_name}")
            main.rename_cell(there.cell_index(), new_name)
            renamed += 1
            continue
        fail(f"{path} draws {cell.name} otherwise than a file read before it")
    print(f"[INFO] merge_gds: read {path}")
    main.read(path, skip_options)

if errors:
    sys.exit(1)

# Keep the top's tree alone
result = pya.Layout()
result.dbu = main.dbu
result.create_cell(design).copy_tree(top)

pattern = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")
    if cell.is_empty() or cell.is_ghost_cell():
        if pattern is not None and pattern.match(cell.name):
            print(f"[WARNING] merge_gds: {cell.name} has no drawing and is allowed to be empty")
        else:
            fail(f"{cell.name} has no drawing in any GDS file")

if errors:
    sys.exit(1)

# Without time stamps, the same inputs give the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"[INFO] merge_gds: wrote {out_file}: {result.cells()} cells, {kept} drawn once that a later file drew the same, {renamed} of the top's vias renamed")

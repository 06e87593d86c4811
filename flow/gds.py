import pya

# INPUTS
# Given with -rd: tech, design (the DEF), lefs, layouts (space-separated) and out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()

# CELL LAYOUTS
# Every cell comes from its own GDS and none from its LEF geometry. A macro
# without a GDS (the fakeram SRAMs) stays an empty cell, as sign-off takes it.
cell_layouts = []
for path in layouts.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit("gds: %d top cells in the DEF" % len(tops))
top = tops[0]

# PIN SHAPES
# The DEF's pins land on the .PIN datatype alone. They are copied to the
# drawn metal, so that wires of the level above meet metal at every pin.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not info.name.endswith(".PIN"):
        continue
    drawn = layout.find_layer(info.layer, 0)
    if drawn is None:
        drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
print("gds: %d pin shapes copied to drawn metal" % copied)

# EMPTY CELLS
empty = sorted({layout.cell(child).name for child in top.each_child_cell()
                if layout.cell(child).is_empty()})
print("gds: empty cells: %s" % (" ".join(empty) or "none"))
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise SystemExit("gds: no layout for %s" % " ".join(unexpected))

# The GDS carries no dates, so that a layout written again from the same DEF
# is the same file, and a level's sign-off still names the GDS that the
# level above reads.
save = pya.SaveLayoutOptions()
save.select_all_cells()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: wrote %s with top cell %s" % (out, top.name))

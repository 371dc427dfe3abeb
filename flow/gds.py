# GDS stream, seal ring and fill
#
# Run by flow/finish.tcl as
#   klayout -zz -r flow/gds.py -rd tech=LYT -rd layer_map=MAP -rd lefs="..." -rd gds="..."
#           -rd def_file=DEF -rd seal=SEAL -rd top=TOP -rd out=GDS

import time

import pya

start = time.time()


def log(message):
    print(f"gds: {message} ({time.time() - start:.0f} s)", flush=True)


# Read the routed DEF with the kit's layer map. The LEFs are given with
# absolute paths, since relative ones count from the DEF's folder and the
# vias are lost without them.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map  # noqa: F821
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False
merged = pya.Layout()
merged.read(def_file, options)  # noqa: F821
log(f"read {def_file}")  # noqa: F821

# Replace the LEF abstracts with the cells' layouts
top_index = merged.cell(top).cell_index()  # noqa: F821
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():  # noqa: F821
    merged.read(path)
layout = pya.Layout()
layout.dbu = merged.dbu
chip = layout.create_cell(top)  # noqa: F821
chip.copy_tree(merged.cell(top))  # noqa: F821
empty = {instance.cell.name for instance in chip.each_inst() if instance.cell.is_empty()}
if empty:
    raise RuntimeError(f"cells without a layout: {' '.join(sorted(empty))}")
log(f"merged {layout.cells()} cells")


def layer(number, datatype):
    return layout.layer(number, datatype)


# Copy the seal ring's shapes into the top cell
ring_layout = pya.Layout()
ring_layout.read(seal)  # noqa: F821
ring_top = ring_layout.top_cell()
for index in ring_layout.layer_indexes():
    info = ring_layout.get_info(index)
    region = pya.Region(ring_top.begin_shapes_rec(index))
    chip.shapes(layer(info.layer, info.datatype)).insert(region)
log("seal ring added")

# Fill only inside the seal ring
die = chip.bbox()
seal_region = pya.Region(chip.begin_shapes_rec(layer(39, 0))).merged()
inside = pya.Region(die) - seal_region
inside = pya.Region([polygon for polygon in inside.each() if not polygon.bbox().contains(die.p1)])
fill_area = inside.sized(-2000)


# Collect the outlines of the instances, by kind
def outlines(match):
    region = pya.Region()
    for instance in chip.each_inst():
        if match(instance.cell.name):
            region.insert(instance.bbox())
    return region.merged()


pad_ring = outlines(lambda name: name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")))
macros = outlines(lambda name: name.startswith("RM_IHPSG13"))
every_cell = outlines(lambda name: not name.startswith("VIA_"))
log("outlines collected")


def drawn(number, datatypes=(0, 2, 23, 24)):
    region = pya.Region()
    for datatype in datatypes:
        region += pya.Region(chip.begin_shapes_rec(layer(number, datatype)))
    return region


def fill(region, number, width, height, row_step, column_step, footprint=None, name=None, margin=0.0):
    cell = layout.create_cell(name or f"FILL_{number}_{width}x{height}")
    cell.shapes(layer(number, 22)).insert(pya.DBox(0, 0, width, height).to_itype(layout.dbu))
    box = (footprint or pya.DBox(0, 0, width, height)).to_itype(layout.dbu)
    row = pya.Vector(round(row_step[0] / layout.dbu), round(row_step[1] / layout.dbu))
    column = pya.Vector(round(column_step[0] / layout.dbu), round(column_step[1] / layout.dbu))
    remaining = pya.Region()
    keep = round(margin / layout.dbu)
    region.fill(chip, cell.cell_index(), box, row, column, None, remaining, pya.Vector(keep, keep), None)

    # Turn the fill cells into plain shapes of the top cell
    shape_box = cell.bbox()
    boxes = pya.Region()
    instances = [instance for instance in chip.each_inst() if instance.cell_index == cell.cell_index()]
    for instance in instances:
        for transformation in instance.cell_inst.each_trans():
            boxes.insert(shape_box.transformed(transformation))
        instance.delete()
    layout.delete_cell(cell.cell_index())
    chip.shapes(layer(number, 22)).insert(boxes)
    return remaining


# Drop the squares that meet across a corner of the keep-out, where two
# parts of the fill area touch at a point and each part is filled on its own grid
def drop_close(number, space):
    shapes = chip.shapes(layer(number, 22))
    squares = pya.Region(shapes)
    close = squares.space_check(round(space / layout.dbu)).polygons()
    if close.is_empty():
        return
    kept = squares.not_interacting(close)
    log(f"layer {number}: {squares.count() - kept.count()} squares dropped for spacing")
    shapes.clear()
    shapes.insert(kept)


# Fill Activ and GatPoly only outside every cell, as the kit's pattern does
front_keepout = every_cell.sized(1500) + pad_ring.sized(2000)
front_area = fill_area - front_keepout
fill(front_area, 1, 3.4, 3.4, (5.0, 2.5), (0.0, 5.0), pya.DBox(-0.8, 0, 4.2, 3.4))
fill(front_area, 5, 5.0, 1.4, (10.0, 0.0), (5.0, 2.5), pya.DBox(0, -1.0, 5.0, 2.4))
log("Activ and GatPoly filled")

# Fill Metal1 to Metal5 with squares from large to small, each size in what
# the larger ones left. That part ends one spacing from each square, so that
# no two merge. Metal2 and Metal3 are filled closer and with a middle size,
# since the core's wiring leaves them under the kit's global and 800 um window
# minimums otherwise. The SRAMs are left alone up to Metal4, which they use
# inside.
FILL_SPACE_UM = 0.42
for number, sizes, distance in (
        (8, (3.5, 1.0), 1.5), (10, (4.0, 2.0, 1.0), 0.8), (30, (4.0, 2.0, 1.0), 0.8),
        (50, (4.0, 1.0), 2.0), (67, (4.0, 1.0), 2.0)):
    keepout = drawn(number).sized(420).merged() + pad_ring.sized(1000) + pya.Region(chip.begin_shapes_rec(layer(160, 0)))
    if number != 67:
        keepout += macros.sized(1000)
    left = fill_area - keepout
    for size in sizes:
        left = fill(left, number, size, size, (size + distance, 0), (0, size + distance), margin=distance)
    drop_close(number, FILL_SPACE_UM)
    log(f"layer {number} filled")

# Fill TopMetal1 and TopMetal2 with the kit's 5 x 10 um pattern
TOP_FILL_SPACE_UM = 3.0
for number in (126, 134):
    keepout = drawn(number).sized(3000).merged() + pad_ring.sized(3000)
    fill(fill_area - keepout, number, 5.0, 10.0, (8.05, 0), (0, 13.05))
    drop_close(number, TOP_FILL_SPACE_UM)
    log(f"layer {number} filled")

layout.write(out)  # noqa: F821
log(f"wrote {out}")  # noqa: F821

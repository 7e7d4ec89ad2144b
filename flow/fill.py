# Chip fill

import re
import sys
import time

import pya

gds_in = globals().get("gds_in")
gds_out = globals().get("gds_out")
if not gds_in or not gds_out:
    print("fill: give -rd gds_in=<sealed GDS> -rd gds_out=<filled GDS>")
    sys.exit(1)
threads = int(globals().get("threads", 3))
started = time.time()


def report(message):
    print(f"fill: {time.time() - started:6.1f} s  {message}", flush=True)


# Read the sealed layout
layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu
report(f"read {gds_in}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


# Find the macros, pads and rows. The kit names its standard cells in lower
# case (sg13g2_nand2_1, sg13g2_fill_2) and its I/O cells in upper case
# (sg13g2_IOPadIn, sg13g2_Filler200). Every other cell but the vias and the
# seal ring is a macro or pad, which is never filled.
macros = pya.Region()
rows = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name == "sealring" or name.upper().startswith("VIA"):
        continue
    if re.match(r"sg13g2_[a-z]", name):
        rows.insert(inst.bbox())
    else:
        macros.insert(inst.bbox())
macros.merge()
report(f"{macros.count()} macro and pad areas, rows over {rows.area() * dbu * dbu / 1e6:.3f} mm2")

# Keep 5 um inside the seal ring. Seal.b holds Activ 4.9 um from the ring.
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inner = seal.holes().sized(-um(5.0))
if inner.is_empty():
    print("fill: found no seal ring (EdgeSeal 39/0)")
    sys.exit(1)
frame = inner.bbox()
report(f"fill inside {frame.to_dtype(dbu)}")

# Build the fill grids. Each is a cell holding one period of boxes, arrayed
# from the die origin over the fill area, so that every fill shape sits on a
# fixed grid whatever the tiles.
grids = pya.Layout()
grids.dbu = dbu
grid_top = grids.create_cell("grids")
grid_layers = {}


def grid(name, boxes, step_x, step_y):
    cell = grids.create_cell(name)
    index = grids.layer(len(grid_layers) + 1, 0)
    for x, y, width, height in boxes:
        cell.shapes(index).insert(pya.Box(um(x), um(y), um(x + width), um(y + height)))
    pitch = pya.Vector(um(step_x), um(step_y))
    start = pya.Vector(frame.left - frame.left % pitch.x - pitch.x, frame.bottom - frame.bottom % pitch.y - pitch.y)
    columns = frame.width() // pitch.x + 3
    lines = frame.height() // pitch.y + 3
    grid_top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(start),
                                      pya.Vector(pitch.x, 0), pya.Vector(0, pitch.y), columns, lines))
    width = max(um(width) for _, _, width, _ in boxes)
    height = max(um(height) for _, _, _, height in boxes)
    grid_layers[name] = (index, width, height)


# Lay Activ and GatPoly out as the kit does: a 3.4 um Activ square every 5 um,
# each column 2.5 um above the last, with a 5 x 1.4 um GatPoly bar across its
# middle.
grid("activ", [(0.8, 0.0, 3.4, 3.4), (5.8, 2.5, 3.4, 3.4)], 10.0, 5.0)
grid("gatpoly", [(0.0, 1.0, 5.0, 1.4), (5.0, 3.5, 5.0, 1.4)], 10.0, 5.0)

# Lay TopMetal1 and TopMetal2 out as the kit does, 5 x 10 um shapes 3.05 um apart
grid("topmetal", [(0.0, 0.0, 5.0, 10.0)], 8.05, 13.05)

# Cut the free ground of Metal1 to Metal5 with a mesh of 5 um pitch. Between
# the wires this leaves bars along the tracks. In open ground 3.6 um pieces
# hold the density near 50 %. Metal2 takes 4.2 um pieces (70 %), because with
# its wires over less of the die it stays under 35 % otherwise.
MESH_PITCH = 5.0
metal_pieces = {"m1": 3.6, "m2": 4.2, "m3": 3.6, "m4": 3.6, "m5": 3.6}
for name, piece in metal_pieces.items():
    grid("mesh_" + name, [(0.0, 0.0, piece, piece)], MESH_PITCH, MESH_PITCH)

# Set up 250 um tiles. The border covers the largest fill shape and distance.
tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.threads = threads
tiles.scale_to_dbu = False
tile = 250.0
columns = -(-frame.width() // um(tile))
lines = -(-frame.height() // um(tile))
tiles.tile_size(tile, tile)
tiles.tiles(columns, lines)
tiles.tile_origin(frame.left * dbu, frame.bottom * dbu)
tiles.tile_border(15.0, 15.0)
report(f"{columns} x {lines} tiles of {tile:.0f} um")

# Read the front end outside the standard cells only. The rows, grown by the
# largest distance below (1.1 um), keep the fill from every shape in them, so
# the cells' own shapes need not be read.
cells = [inst.cell_index for inst in top.each_inst() if re.match(r"sg13g2_[a-z]", inst.cell.name)]
frontend = {
    "activ": [(1, 0), (1, 2)], "activ_fill": [(1, 22)], "activ_nofill": [(1, 23)],
    "poly": [(5, 0), (5, 2)], "poly_fill": [(5, 22)], "poly_nofill": [(5, 23)],
    "cont": [(6, 0)], "psd": [(14, 0)], "nsd_block": [(7, 21)], "salblock": [(28, 0)],
    "nwell": [(31, 0), (32, 0)], "pwell_block": [(46, 21)], "trans": [(26, 0)],
}
backend = {"trans": [(26, 0)], "no_metal_fill": [(160, 0)]}
metals = {"m1": 8, "m2": 10, "m3": 30, "m4": 50, "m5": 67, "tm1": 126, "tm2": 134}
for name, number in metals.items():
    backend[name] = [(number, 0), (number, 2)]
    backend[name + "_fill"] = [(number, 22)]
    backend[name + "_nofill"] = [(number, 23), (number, 24)]

for prefix, inputs in [("fe_", frontend), ("", backend)]:
    for name, layers in inputs.items():
        shapes = pya.RecursiveShapeIterator(layout, top, [layout.layer(*pair) for pair in layers])
        if prefix:
            shapes.unselect_cells(sorted(set(cells)))
        tiles.input(prefix + name, shapes)
tiles.input("inner", inner)
tiles.input("macros", macros)
tiles.input("rows", rows)
for name, (index, _, _) in grid_layers.items():
    tiles.input("grid_" + name, grids, grid_top.cell_index(), index)

outputs = {}


def output(name):
    outputs[name] = pya.Region()
    tiles.output("out_" + name, outputs[name])


def own(shapes, width, height):
    # Keep the shapes whose lower left corner lies in the tile, so that
    # neighbouring tiles place none twice. None is larger than width x height.
    box = "_tile.bbox"
    return (f"{shapes}.inside(Region.new(Box.new({box}.left, {box}.bottom, {box}.right + {width}, {box}.top + {height})))"
            f".not_inside(Region.new(Box.new({box}.right, {box}.bottom, {box}.right + {width}, {box}.top + {height})))"
            f".not_inside(Region.new(Box.new({box}.left, {box}.top, {box}.right + {width}, {box}.top + {height})))")


def own_grid(shapes, name):
    _, width, height = grid_layers[name]
    return own(shapes, width, height)


# Fill Activ and GatPoly at the kit's distances (AFil.c, AFil.c1, AFil.d,
# AFil.e, AFil.i, GFil.d, GFil.e, GFil.f) outside the rows
output("activ")
output("gatpoly")
tiles.queue(f"""
var free = inner - macros - rows.sized({um(1.1)}) - fe_activ_nofill - fe_poly_nofill
  - fe_pwell_block.sized({um(1.5)}) - fe_trans.sized({um(1.1)})
  - fe_activ.sized({um(1.1)}) - fe_poly.sized({um(1.1)}) - fe_cont.sized({um(1.1)})
  - fe_psd.sized({um(1.1)}) - fe_nsd_block.sized({um(1.1)}) - fe_salblock.sized({um(1.1)})
  - (fe_nwell.sized({um(1.1)}) - fe_nwell.sized({-um(1.1)}));
_output(out_activ, {own_grid("grid_activ.inside(free - fe_activ_fill.sized(%d))" % um(1.0), "activ")}, false);
_output(out_gatpoly, {own_grid("grid_gatpoly.inside(free - fe_poly_fill.sized(%d))" % um(0.8), "gatpoly")}, false)
""")

# Fill Metal1 to Metal5 0.42 um (MFil.c) from the wires, 1 um (MFil.d) from
# TRANS and 0.6 um (MFil.b) from fill already in the layout. Pieces that come out narrower
# than 1 um or closer than 0.6 um to one another are dropped.
half = um(0.5)
for name in metal_pieces:
    output(name)
    tiles.queue(f"""
var free = inner - macros - {name}_nofill - no_metal_fill - trans.sized({um(1.0)})
  - {name}.sized({um(0.42)}) - {name}_fill.sized({um(0.6)});
var pieces = ((free.sized({-half}).sized({half}) & grid_mesh_{name}).sized({-half}).sized({half})).merged;
var bad = pieces.width_check({um(1.0)}).polygons(1) + pieces.space_check({um(0.6)}).polygons(1);
pieces = pieces - pieces.interacting(bad);
_output(out_{name}, {own_grid("pieces", "mesh_" + name)}, false)
""")

# Fill TopMetal1 and TopMetal2 3 um (TM1Fil.c, TM2Fil.c) from the wires and
# 4.9 um from TRANS
for name in ["tm1", "tm2"]:
    output(name)
    tiles.queue(f"""
var free = inner - macros - {name}_nofill - no_metal_fill - trans.sized({um(4.9)})
  - {name}.sized({um(3.0)}) - {name}_fill.sized({um(3.05)});
_output(out_{name}, {own_grid("grid_topmetal.inside(free)", "topmetal")}, false)
""")

report(f"filling on {threads} threads")
tiles.execute("fill")
report("filled")

# Put the fill into the top cell on the filler datatypes
targets = {"activ": 1, "gatpoly": 5, "m1": 8, "m2": 10, "m3": 30, "m4": 50, "m5": 67, "tm1": 126, "tm2": 134}
for name, number in targets.items():
    shapes = outputs[name]
    top.shapes(layout.layer(number, 22)).insert(shapes)
    report(f"{number}/22 {name}: {shapes.count()} shapes, {shapes.area() * dbu * dbu / 1e6:.4f} mm2")

layout.write(gds_out)
report(f"wrote {gds_out}")

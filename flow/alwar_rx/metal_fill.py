# Metal1 to Metal5 fill for the chip GDS
# klayout -n sg13g2 -zz -r metal_fill.py -rd input=6_sealed.gds -rd output=6_metal.gds
#
# The kit's filler puts squares of 1 and 4 um on a fixed grid and left the partitions' insides at
# 12 to 22% Metal2 in 400 um tiles, where 45 to 50% of the area is free of metal by the fill
# spacing (0.42 um). This fill takes the free area itself, cut by a grid of squares at a 5.0 um
# pitch, so that no fill shape is wider than the rules' 5 um. The squares are 4.0 um on Metal1 to
# Metal3 and 3.0 um on Metal4 and Metal5, whose wires and straps already cover more: with 4.0 um
# there, Metal4 came to 59.6% of the die against the rules' 60% at most.
# Memories, pads, bond pads and corner cells are left alone.
import pya

SPACING = 0.42
SQUARES = {8: 4.0, 10: 4.0, 30: 4.0, 50: 3.0, 67: 3.0}
PITCH = 5.0
OPENING = 0.5
MIN_AREA = 1.0
TILE = 200.0
SEAL_OFFSET = 70.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return round(value / dbu)


# Keep-out
# Macro outlines, wherever they sit in the hierarchy, and everything outside the seal ring's
# inner edge.
die = top.bbox()
inner = pya.Region(die).sized(-microns(SEAL_OFFSET))
keep_out = pya.Region()
macro_prefixes = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
iterator = top.begin_instances_rec()
iterator.max_depth = 1
while not iterator.at_end():
    cell = iterator.inst_cell()
    if cell.name.startswith(macro_prefixes):
        keep_out.insert(cell.bbox().transformed(iterator.trans() * iterator.inst_trans()))
    iterator.next()
keep_out.merge()
allowed = inner - keep_out.sized(microns(1.0))



# Fill grid
def candidates(square):
    grid = pya.Region()
    steps_x = int(die.width() * dbu / PITCH) + 1
    steps_y = int(die.height() * dbu / PITCH) + 1
    for column in range(steps_x):
        for row in range(steps_y):
            left = die.left + microns(column * PITCH)
            bottom = die.bottom + microns(row * PITCH)
            grid.insert(pya.Box(left, bottom, left + microns(square), bottom + microns(square)))
    return grid & allowed


# Per layer, tile by tile
# A fill shape keeps the fill spacing to drawn metal, pins and the kit's no-fill marks, loses
# every part narrower than the rules' 1 um fill width, and pieces under 1 um2.
for number, square in SQUARES.items():
    candidate = candidates(square)
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0, 0)
    processor.tile_border(SPACING + 0.1, SPACING + 0.1)
    processor.threads = 4
    processor.input("metal", layout, top.cell_index(), layout.layer(number, 0))
    processor.input("pin", layout, top.cell_index(), layout.layer(number, 2))
    processor.input("nofill", layout, top.cell_index(), layout.layer(number, 23))
    processor.input("block", layout, top.cell_index(), layout.layer(160, 0))
    processor.input("trans", layout, top.cell_index(), layout.layer(26, 0))
    processor.input("candidate", candidate)
    fill = pya.Region()
    processor.output("fill", fill)
    processor.var("spacing", microns(SPACING))
    processor.var("opening", microns(OPENING))
    processor.var("min_area", round(MIN_AREA / dbu / dbu))
    processor.queue("""
      var blocked = (metal + pin).merged.sized(spacing) + nofill + block + trans;
      var shapes = (candidate & _tile.bbox) - blocked;
      shapes = shapes.sized(-opening).sized(opening).with_area(min_area, nil, false);
      _output(fill, shapes & _tile.bbox);
    """)
    processor.execute(f"metal fill {number}")
    fill.merge()
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"metal_fill: layer {number}: {fill.count()} shapes, {fill.area() * dbu * dbu:.0f} um2")

layout.write(output)

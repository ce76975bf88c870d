# Metal1 to Metal5 fill for the chip GDS
# klayout -n sg13g2 -zz -r metal_fill.py -rd input=6_sealed.gds -rd output=6_metal.gds
#
# The kit's filler puts squares of 1 and 4 um on a fixed grid and left the partitions' insides at
# 12 to 22% Metal2 in 400 um tiles, where 45 to 50% of the area is free of metal by the fill
# spacing (0.42 um). This fill cuts grids of squares to the free area in passes, each pass in what
# the ones before leave. Of a cut square only rectangles at least 1 um wide are kept, because other
# pieces had necks and notches under the rules' 1 um width and 0.42 um space. Such a piece is cut
# into strips of 1.5 um with 0.45 um between them, and the strips' rectangles are kept too. Opening
# a neck can leave two pieces of one square closer than the fill spacing, so pieces of a pass that
# break the spacing among themselves are dropped. The first pass has
# 4.0 um squares on a 5.0 um pitch, 4.2 um on Metal2, which needs the most, and 3.0 um on Metal4
# and Metal5, whose wires and straps already cover more (with 4.0 um there, Metal4 came to 59.6%
# of the die against the rules' 60% at most). Squares of 1.5 um on a 2.0 um pitch follow on
# Metal1 to Metal3, and of 1.1 um on a 1.55 um pitch on Metal2, which with two passes came to 34.1%
# against the rules' 35% at least.
# Memories, pads, bond pads and corner cells are left alone.
import pya

SPACING = 0.42
PASSES = {
    8: [(4.0, 5.0), (1.5, 2.0)],
    10: [(4.2, 5.0), (1.5, 2.0), (1.1, 1.55)],
    30: [(4.0, 5.0), (1.5, 2.0)],
    50: [(3.0, 5.0)],
    67: [(3.0, 5.0)],
}
OPENING = 0.5
STRIP = 1.5
STRIP_PITCH = 1.95
# A multiple of every pass's pitch, so that no square crosses a tile's edge and squares of
# neighbouring tiles keep at least 0.45 um apart.
TILE = 310.0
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
def candidates(square, pitch):
    row = pya.Region()
    for column in range(int(die.width() * dbu / pitch) + 1):
        left = die.left + microns(column * pitch)
        row.insert(pya.Box(left, die.bottom, left + microns(square), die.bottom + microns(square)))
    grid = pya.Region()
    for step in range(int(die.height() * dbu / pitch) + 1):
        grid += row.moved(0, microns(step * pitch))
    return grid & allowed


# Per layer, tile by tile
# A fill shape keeps the fill spacing to drawn metal, pins and the kit's no-fill marks.
for number, passes in PASSES.items():
    grids = [candidates(square, pitch) for square, pitch in passes]
    strips = pya.Region()
    for step in range(int(die.height() * dbu / STRIP_PITCH) + 1):
        bottom = die.bottom + microns(step * STRIP_PITCH)
        strips.insert(pya.Box(die.left, bottom, die.right, bottom + microns(STRIP)))
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(SPACING + 0.1, SPACING + 0.1)
    processor.threads = 4
    processor.input("metal", layout, top.cell_index(), layout.layer(number, 0))
    processor.input("pin", layout, top.cell_index(), layout.layer(number, 2))
    processor.input("nofill", layout, top.cell_index(), layout.layer(number, 23))
    processor.input("block", layout, top.cell_index(), layout.layer(160, 0))
    processor.input("trans", layout, top.cell_index(), layout.layer(26, 0))
    for index, grid in enumerate(grids):
        processor.input(f"grid{index}", grid)
    processor.input("strips", strips)
    fill = pya.Region()
    processor.output("fill", fill)
    processor.var("spacing", microns(SPACING))
    processor.var("opening", microns(OPENING))
    script = """
      var blocked = (metal + pin).merged.sized(spacing) + nofill + block + trans;
      var cut = ((grid0 & _tile.bbox) - blocked).sized(-opening).sized(opening);
      var shapes = cut.rectangles() + (cut.non_rectangles() & strips).sized(-opening).sized(opening).rectangles();
      shapes = shapes.not_interacting(shapes.space_check(spacing).polygons(1));
    """
    for index in range(1, len(grids)):
        script += f"""
      cut = ((grid{index} & _tile.bbox) - blocked - shapes.sized(spacing)).sized(-opening).sized(opening);
      var added = cut.rectangles() + (cut.non_rectangles() & strips).sized(-opening).sized(opening).rectangles();
      shapes = shapes + added.not_interacting(added.space_check(spacing).polygons(1));
    """
    processor.queue(script + "_output(fill, shapes);")
    processor.execute(f"metal fill {number}")
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"metal_fill: layer {number}: {fill.count()} shapes, {fill.area() * dbu * dbu:.0f} um2")

layout.write(output)

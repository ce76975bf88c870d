# Seal ring and Activ / GatPoly fill for the chip GDS
# klayout -n sg13g2 -zz -r chip_gds.py -rd input=6_final.gds -rd output=6_sealed.gds
# metal_fill.py and the kit's filler.py (TopMetal only) add the metal fill afterwards.
import re
import pya

SEAL_OFFSET = 70.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
width = die.width() * dbu
height = die.height() * dbu

# Seal ring
# The kit's PCell takes its width along y and its length along x, both without the edge box.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
variant = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{height - 2 * edge_box}u",
    "l": f"{width - 2 * edge_box}u",
})
top.insert(pya.CellInstArray(variant, pya.Trans(die.left, die.bottom)))

# Fill area
# Inside the seal ring, away from every cell, pad and macro by the rules' largest spacing to
# devices (AFil.c and GFil.d, 1.1 um), and off the top cell's own device layers.
inner = pya.Region(die).sized(-round(SEAL_OFFSET / dbu))
keep_out = pya.Region()
for instance in top.each_inst():
    if instance.cell_index == variant:
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
margin = round(1.1 / dbu)
area = inner - keep_out.sized(margin)


def layer(number, datatype):
    return layout.layer(number, datatype)


for number in (1, 5, 6, 31):
    area -= pya.Region(top.shapes(layer(number, 0))).sized(margin)


# Fill cells
def fill_cell(name, number, box_width, box_height):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, 22)).insert(pya.Box(0, 0, round(box_width / dbu), round(box_height / dbu)))
    return cell


activ = fill_cell("activ_fill", 1, 3.6, 3.6)
gatpoly = fill_cell("gatpoly_fill", 5, 5.0, 1.6)

# Activ squares of 3.6 um at a 5.0 um pitch and GatPoly bars of 5.0 x 1.6 um at 10.0 x 2.5 um,
# both over the same area, in the arrangement of the kit's own filler. The kit's sizes (3.4 and
# 1.4 um) left the chip at 34.8% Activ and 14.9% GatPoly against 35% and 15%.
activ_box = pya.Box(0, 0, round(5.0 / dbu), round(5.0 / dbu))
top.fill_region(area, activ.cell_index(), activ_box, pya.Point(0, 0))
gatpoly_box = pya.Box(0, 0, round(10.0 / dbu), round(2.5 / dbu))
top.fill_region(area, gatpoly.cell_index(), gatpoly_box, pya.Point(0, 0))

layout.write(output)

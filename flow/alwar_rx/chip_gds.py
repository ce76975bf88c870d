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

# The kit recommends 11.2 um from a pad opening to Activ.
pads = pya.Region(top.begin_shapes_rec(layer(41, 0)))
area -= pads.sized(round(11.2 / dbu))


# Fill cell
# An Activ rectangle of 3.6 x 4.4 um with a GatPoly bar of 4.1 x 3.0 um across it, in a 5.0 um
# cell. The bar passes the Activ by 0.25 um at both ends, since the rules want 0.18 um of GatPoly
# fill beyond any Activ fill edge it covers, and keeps 0.9 um to the next cell's bar. The kit's
# sizes (3.4 and 1.4 um) leave the chip under its global Activ and GatPoly densities (35% and
# 15%), since no fill may lie within 11.2 um of the bond pads' openings.
fill = layout.create_cell("activ_gatpoly_fill")
fill.shapes(layer(1, 22)).insert(pya.Box(round(0.25 / dbu), 0, round(3.85 / dbu), round(4.4 / dbu)))
fill.shapes(layer(5, 22)).insert(pya.Box(0, round(0.7 / dbu), round(4.1 / dbu), round(3.7 / dbu)))

fill_box = pya.Box(0, 0, round(5.0 / dbu), round(5.0 / dbu))
top.fill_region(area, fill.cell_index(), fill_box, pya.Point(0, 0))

layout.write(output)

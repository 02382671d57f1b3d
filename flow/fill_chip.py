# stcpm_chip fill for the density rules: Activ with GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
#
# klayout -zz -r flow/fill_chip.py -rd merged=GDS -rd output=GDS
import sys
import time

import pya

layout = pya.Layout()
layout.read(merged)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# fill cells
# Activ and GatPoly fill is stacked as the kit draws it: a 3.4 um Activ square
# under a 5.0 x 1.4 um GatPoly bar, which overhangs by 0.8 um on both sides.
# A metal fill square is 3.5 um on a 5 um pitch. What is left takes 1 um
# squares on Metal1, and on Metal2 to Metal5 1 x 4 um bars along the routing
# direction, each placed from the origin that fits most of them into each
# free area. What is still free takes 1 um squares, 0.45 um apart, on Metal3
# to Metal5, and pieces of the free area itself on Metal2 (fill_pieces).
# TopMetal fill is 8 um on an 11 um pitch.
# Metal1 is also filled over the rows' fill cells, between their supply rails,
# with 1.0 x 1.7 um bars. A row's free band is 2.4 um high and lies off any
# common grid, so these bars take their origin from each free area.
def fill_cell(name, footprint, shapes, origin=pya.Point(0, 0)):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(*(um(value) for value in box)))
    return cell.cell_index(), pya.Box(*(um(value) for value in footprint)), origin


feol_cell = fill_cell("stcpm_fill_activ", (0, 0, 5.8, 5.0),
                      [((1, 22), (1.2, 0.8, 4.6, 4.2)), ((5, 22), (0.4, 1.8, 5.4, 3.2))])

metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
vertical = {"Metal2", "Metal4"}
metal_cells = {}
# Metal2 carries most of the core's short wires, so its open areas get larger
# squares: build/i1's routed core left five 800 um windows at 24.93% of
# Metal2 with 3.5 um squares, against the 25% that M2Fil.h asks for.
for name, number in metals.items():
    margin = 0.5 if name == "Metal2" else 0.75
    large = fill_cell(f"stcpm_fill_{name.lower()}", (0, 0, 5.0, 5.0), [((number, 22), (margin, margin, 5.0 - margin, 5.0 - margin))])
    if name == "Metal1":
        small = fill_cell(f"stcpm_fill_{name.lower()}_small", (0, 0, 2.0, 2.0), [((number, 22), (0.5, 0.5, 1.5, 1.5))])
        metal_cells[name] = (number, [large, small])
        continue
    if name in vertical:
        bar = fill_cell(f"stcpm_fill_{name.lower()}_bar", (0, 0, 1.45, 4.45), [((number, 22), (0.225, 0.225, 1.225, 4.225))], None)
    else:
        bar = fill_cell(f"stcpm_fill_{name.lower()}_bar", (0, 0, 4.45, 1.45), [((number, 22), (0.225, 0.225, 4.225, 1.225))], None)
    small = fill_cell(f"stcpm_fill_{name.lower()}_small", (0, 0, 1.45, 1.45), [((number, 22), (0.225, 0.225, 1.225, 1.225))], None)
    metal_cells[name] = (number, [large, bar, small])
row_bar = fill_cell("stcpm_fill_metal1_row", (0, 0, 1.5, 2.2), [((8, 22), (0.25, 0.25, 1.25, 1.95))], None)
metal_cells["Metal1"][1].insert(1, row_bar)

top_metals = {"TopMetal1": 126, "TopMetal2": 134}
top_metal_cells = {name: (number, fill_cell(f"stcpm_fill_{name.lower()}", (0, 0, 11.0, 11.0), [((number, 22), (1.5, 1.5, 9.5, 9.5))]))
                   for name, number in top_metals.items()}

# fill area
# Fill stays 5 um inside the seal ring.
seal = pya.Region(top.begin_shapes_rec(layer(39, 0))).merged()
inside = seal.holes().sized(-um(5.0))
if inside.is_empty():
    sys.exit("ERROR no seal ring (EdgeSeal 39/0) in the layout")

# Cell outlines. The standard cells' own Activ, GatPoly and Metal1 keep fill
# out of the rows, whose fill cells carry Activ and GatPoly already. SRAMs are
# drawn up to Metal4, and the pad cells and bond pads on every layer.
standard_cells = pya.Region()
logic_cells = pya.Region()
macros_low = pya.Region()
pads = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("VIA_") or instance.cell_index == top.cell_index():
        continue
    if name.startswith("sg13g2_IOPad") or name.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros_low.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        standard_cells.insert(instance.bbox())
        if not name.startswith("sg13g2_fill_"):
            logic_cells.insert(instance.bbox())
standard_cells.merge()
logic_cells.merge()
macros_low.merge()
pads.merge()
print(f"fill: standard cells {standard_cells.area() * dbu * dbu / 1e6:.3f} mm2, logic cells {logic_cells.area() * dbu * dbu / 1e6:.3f} mm2")


# Metal within a tile, from the design's own wiring only. Every cell is kept
# out by its outline, so the iterator reads the top cell and its vias.
wiring_cells = [top.cell_index()] + [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]


def shapes_near(number, box):
    shapes = pya.RecursiveShapeIterator(layout, top, layer(number, 0), box, False)
    shapes.unselect_all_cells()
    shapes.select_cells(wiring_cells)
    return pya.Region(shapes)


def fill_leftover(region, number):
    # Squares of 1 um at a 1.45 um pitch, each wholly inside what the cells
    # left free less 0.225 um, so every shape meets the fill width (1.0 um)
    # and space (0.42 um) rules on its own. Bars cut from the free area and
    # sized back met them only piece by piece: pieces that grew into each
    # other formed notched polygons under 1 um wide.
    allowed = region.sized(-um(0.225)).merged()
    side = um(1.0)
    pitch = um(1.45)
    squares = pya.Region()
    for polygon in allowed.each():
        box = polygon.bbox()
        if box.width() < side or box.height() < side:
            continue
        candidates = pya.Region()
        y = box.bottom
        while y + side <= box.top:
            x = box.left
            while x + side <= box.right:
                candidates.insert(pya.Box(x, y, x + side, y + side))
                x += pitch
            y += pitch
        squares += candidates.inside(pya.Region(polygon))
    if squares.is_empty():
        return 0
    top.shapes(layer(number, 22)).insert(squares)
    return squares.count()


def fill_pieces(region, number):
    # Metal2 is short of M2Fil.h in the core's centre, where the free areas
    # are too narrow or too ragged for squares. There the free area less
    # 0.225 um is cut on a 5.42 um grid with 0.42 um gaps, so no piece is over
    # 5 um (M2Fil.a2), and opened by 0.5 um, so none is under 1 um wide. A
    # piece that still breaks the width or space rule on its own, at a step
    # left by the opening, is dropped.
    allowed = region.sized(-um(0.225)).merged()
    if allowed.is_empty():
        return 0
    box = allowed.bbox()
    pitch = um(5.42)
    side = um(5.0)
    cells = pya.Region()
    y = (box.bottom // pitch) * pitch
    while y < box.top:
        x = (box.left // pitch) * pitch
        while x < box.right:
            cells.insert(pya.Box(x, y, x + side, y + side))
            x += pitch
        y += pitch
    pieces = allowed & cells
    pieces = pieces.sized(-um(0.5)).sized(um(0.5)) & pieces
    markers = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
    pieces = pieces.not_interacting(markers)
    if pieces.is_empty():
        return 0
    top.shapes(layer(number, 22)).insert(pieces)
    return pieces.count()


def fill_tiles(label, area, pitch_x, pitch_y, keep_out, passes, leftover=None):
    start = time.time()
    shapes = 0
    tile_x = pitch_x * max(1, round(400.0 / pitch_x))
    tile_y = pitch_y * max(1, round(400.0 / pitch_y))
    box = area.bbox()
    placed = 0
    y = 0
    while y < box.top:
        x = 0
        while x < box.right:
            tile = pya.Box(x, y, x + um(tile_x), y + um(tile_y))
            region = (area & pya.Region(tile)) - keep_out(tile)
            for cell_index, footprint, origin in passes:
                if region.is_empty():
                    break
                # Both outputs are needed: the parts that a pass leaves
                # beside its cells, and the areas where no cell fitted.
                parts = pya.Region()
                unfilled = pya.Region()
                top.fill_region(region, cell_index, footprint, origin, parts, pya.Vector(), unfilled, pya.Box())
                region = parts + unfilled
            if leftover is not None and not region.is_empty():
                if leftover == metals["Metal2"]:
                    shapes += fill_pieces(region, leftover)
                else:
                    shapes += fill_leftover(region, leftover)
            x += um(tile_x)
        y += um(tile_y)
    for cell_index, footprint, origin in passes:
        placed += sum(parent.inst().size() for parent in layout.cell(cell_index).each_parent_inst())
    print(f"fill: {label} {placed} cells and {shapes} shapes in {time.time() - start:.0f} s")


# Activ and GatPoly
# 1.5 um around every cell covers the widest of the Activ and GatPoly fill
# rules (space to NWell, GatPoly, Cont, pSD and PWell block).
feol_out = (standard_cells + macros_low + pads).sized(um(1.5))
fill_tiles("Activ/GatPoly", inside, 5.8, 5.0, lambda tile: feol_out & pya.Region(tile), [feol_cell])

# Metal1 to Metal5
# Metal1 carries no signal wire, so its fill keeps 0.45 um from the rails
# and from logic cells.
# Metal2 to Metal5 must reach 35% over the die with the pad ring counted, so
# in the routed core their fill comes within 0.45 um of the wiring (the rule
# is 0.42 um), with bars along the routing direction between the wires.
# Sign-off's parasitics come from the database, so this coupling is not in
# its timing. The pad ring's I/O fillers and corners carry no Metal2, so
# Metal2 fill also goes over the pad cells, 1 um from their own Metal2.
# Every shape inside a pad cell's outline counts, its sub-cells' and its pin
# shapes too: fill that reached the I/O cells' inner Metal2 failed LVS.
def pad_metal(number):
    shapes = pya.Region(top.begin_shapes_rec(layer(number, 0))) + pya.Region(top.begin_shapes_rec(layer(number, 2)))
    return (shapes & pads).merged()


for name, (number, passes) in metal_cells.items():
    fixed = pads.sized(um(1.0))
    if name == "Metal2":
        fixed = pad_metal(number).sized(um(1.0))
    space = 0.2
    if name == "Metal1":
        fixed += logic_cells.sized(um(0.45))
        space = 0.45
    if number != 67:
        fixed += macros_low.sized(um(1.0))
    fixed.merge()

    def metal_out(tile, number=number, fixed=fixed, space=space):
        near = tile.enlarged(um(2.0), um(2.0))
        return (fixed & pya.Region(near)) + shapes_near(number, near).sized(um(space))

    fill_tiles(name, inside, 5.0, 5.0, metal_out, passes, None if name == "Metal1" else number)

# TopMetal1 and TopMetal2
for name, (number, cell) in top_metal_cells.items():
    fixed = pads.sized(um(3.0))

    def top_out(tile, number=number, fixed=fixed):
        near = tile.enlarged(um(5.0), um(5.0))
        return (fixed & pya.Region(near)) + shapes_near(number, near).sized(um(3.0))

    fill_tiles(name, inside, 11.0, 11.0, top_out, [cell])

layout.write(output)

import re
import sys

import pya

# klayout -rd def=FILE -rd output=FILE -rd lefs="A B" -rd gds="C D" -rd map=FILE -rd margin=UM
def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
fill_margin = float(margin)

# design from the DEF, with the kit's LEF views
layout = pya.Layout()
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.dbu = 0.001
layout.read(def_file, options)
top = layout.top_cell()

# the kit's drawn cells, pads, bond pads and SRAMs take the place of their LEF views
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
if missing:
    print(f"cells without a drawn view: {', '.join(missing[:10])}")
    sys.exit(1)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

def layer(number, datatype=0):
    return layout.layer(number, datatype)

def region(number, datatypes=(0, 2)):
    shapes = pya.Region()
    for datatype in datatypes:
        shapes += pya.Region(top.begin_shapes_rec(layer(number, datatype)))
    return shapes

# fill inside the bond pads' outer edge, clear of pads, macros and the seal ring's margin
units = 1000
with open(def_file) as text:
    for line in text:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if area:
            break
scale = 1000.0 / units
die = pya.Box(*[round(int(value) * scale) for value in area.groups()])
inner = pya.Region(die.enlarged(-int(fill_margin * 1000), -int(fill_margin * 1000)))
pads = pya.Region()
bond_pads = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
    if name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
pads.merge()
bond_pads.merge()
macros.merge()

def placed(pattern_layer, spacing):
    return pya.Region(top.begin_shapes_rec(layer(*pattern_layer))).sized(int(spacing * 1000))

def fill(pattern_layer, size, pitch, free, name):
    cell = layout.create_cell(f"FILL_{name}")
    cell.shapes(layer(*pattern_layer)).insert(pya.Box(0, 0, int(size[0] * 1000), int(size[1] * 1000)))
    box = pya.Box(0, 0, int(pitch[0] * 1000), int(pitch[1] * 1000))
    # each tile sits where its whole pitch box fits, so a tile keeps the spacing to its neighbours
    top.fill_region(free, cell.cell_index(), box, pya.Point(0, 0))

def fill_strips(pattern_layer, size, spacing, free, name):
    cell = layout.create_cell(f"FILL_{name}")
    shape = pya.Box(0, 0, int(size[0] * 1000), int(size[1] * 1000))
    cell.shapes(layer(*pattern_layer)).insert(shape)
    gap = int(spacing * 1000)
    box = pya.Box(0, 0, shape.width() + gap, shape.height() + gap)
    # the narrow strips between wires take tiles aligned to each strip, pass after pass
    top.fill_region_multi(free, cell.cell_index(), box, pya.Vector(box.width(), 0), pya.Vector(0, box.height()),
                          pya.Vector(gap, gap), None, pya.Box())

# metal: 4.5 um squares in the open areas, then bars of 2 x 5, 1 x 5 and 1 x 2 um (fill is 1 to 5 um
# wide) along the layer's routing direction in the strips left between wires, each aligned to its
# strip, 0.45 um from each other and 0.43 um from any wire, pin or obstruction, and like the kit's own
# fill clear of its transistor marks and no-fill layers. The SRAMs' own metal reaches Metal4. The pad
# ring has no Metal2 in its fillers and corners and is filled on Metal1 and Metal2 too, but not next to
# a bond pad, where the pad's exit wires count. Metal5 is near the density ceiling already and takes
# 2 um squares and bars 1 um apart.
marks = pya.Region(top.begin_shapes_rec(layer(26))).sized(1000) + pya.Region(top.begin_shapes_rec(layer(160)))
bond_exits = bond_pads.sized(15000)
refill_region = pya.Region()
refill_numbers = []
if globals().get("refill"):
    x1, y1, x2, y2 = [round(float(value) * 1000) for value in refill.split()]
    refill_region = pya.Region(pya.Box(x1, y1, x2, y2))
    refill_numbers = [int(value) for value in globals().get("refill_layers", "67").split()]
for number, vertical, ring in ((8, False, False), (10, True, False), (30, False, True), (50, True, True),
                               (67, False, True)):
    keepout = region(number, (0, 2, 4)).sized(430) + region(number, (23,)) + marks
    free = inner - bond_exits - keepout
    if ring:
        free -= pads
    if number != 67:
        free -= macros
    if number != 67 and number in refill_numbers:
        free -= refill_region
    pattern = (number, 22)
    if number == 67:
        passes = [("square", (2.0, 2.0), 1.0), ("bar", (2.0, 1.0), 1.0)]
    else:
        passes = [("square", (4.5, 4.5), 0.45)]
        for width, length in ((2.0, 5.0), (1.0, 5.0), (1.0, 2.0)):
            passes.append((f"{width:.0f}_{length:.0f}", (width, length) if vertical else (length, width), 0.45))
    for index, (name, size, spacing) in enumerate(passes):
        if index:
            free -= placed(pattern, spacing)
        if name == "square":
            fill(pattern, size, (size[0] + spacing, size[1] + spacing), free, f"{number}_{name}")
        else:
            fill_strips(pattern, size, spacing, free, f"{number}_{name}")
    print(f"metal {number} filled")

# where an ECO's wires cut up the Metal5 fill, 1 um squares take the gaps that the 2 um pattern left,
# inside the ECO's region alone (-rd refill="X1 Y1 X2 Y2" in um), so that the fill elsewhere stays.
# -rd refill_layers="67 10" fills Metal2 there too, where a large ECO's cells leave too few runs of
# filler cells for the tiles to reach the coverage floor: the free area itself, less what is under
# 1 um wide, cut on a 5.45 um grid into pieces of at most 5 um, takes the gaps the tiles cannot
for number in refill_numbers:
    keepout = region(number, (0, 2, 4)).sized(430) + region(number, (23,)) + marks
    free = (inner & refill_region) - bond_exits - pads - keepout - placed((number, 22), 0.45)
    if number == 67:
        fill_strips((number, 22), (1.0, 1.0), 0.45, free, f"{number}_refill")
    else:
        free -= macros
        box = refill_region.bbox()
        cuts = pya.Region()
        for x in range(box.left + 5000, box.right, 5450):
            cuts.insert(pya.Box(x, box.bottom, x + 450, box.top))
        for y in range(box.bottom + 5000, box.top, 5450):
            cuts.insert(pya.Box(box.left, y, box.right, y + 450))
        pieces = (free.sized(-500).sized(500) - cuts).sized(-500).sized(500)
        # a piece that the cuts or the keepouts leave too close to another or too narrow goes
        for check in (lambda shapes: shapes.space_check(420), lambda shapes: shapes.width_check(1000)):
            pieces -= pieces.interacting(check(pieces).polygons())
        cell = layout.create_cell(f"FILL_{number}_refill")
        cell.shapes(layer(number, 22)).insert(pieces)
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    print(f"metal {number} refilled in {refill}")

# top metals: 5 x 10 um on 3.05 um spacing, 3 um from the grid
for number in (126, 134):
    keepout = region(number, (0, 2, 4)).sized(3000)
    fill((number, 22), (5.0, 10.0), (8.05, 13.05), inner - pads - bond_exits - keepout, f"{number}")
    print(f"top metal {number} filled")

# active and poly: one tile of a 3.4 um active square crossed by two 1 um poly bars, which overhang the
# active by 0.2 um at each end (the end cap) and stand 0.8 um from every other poly fill, on a 4.6 um
# pitch, 1.5 um clear of every cell outline, which holds all device layers. Flattening the device
# layers of every cell took most of the run.
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("VIA", "FILL_")):
        outlines.insert(instance.bbox())
free = inner - pads - macros - outlines.sized(1500)
tile = layout.create_cell("FILL_active_poly")
tile.shapes(layer(1, 22)).insert(pya.Box(600, 0, 4000, 3400))
for bottom in (400, 2200):
    tile.shapes(layer(5, 22)).insert(pya.Box(400, bottom, 4200, bottom + 1000))
top.fill_region(free, tile.cell_index(), pya.Box(0, 0, 4600, 4600), pya.Point(0, 0))
print("active and poly filled")

# tiles aligned to a strip may start off the 5 nm drawing grid; moving each back by under 5 nm keeps
# the 0.42 um spacings, which the keep-outs above exceed by 10 nm or more
grid = 5
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("FILL_"):
        trans = instance.trans
        if trans.disp.x % grid or trans.disp.y % grid:
            instance.trans = pya.Trans(trans.rot, trans.is_mirror(),
                                       trans.disp.x - trans.disp.x % grid, trans.disp.y - trans.disp.y % grid)

layout.write(output)

# =============================================================================
# picture.py : floorplan and placement picture of a level
# =============================================================================
# Run as: klayout -zz -r flow/picture.py -rd gds=GDS -rd def_file=DEF
#   -rd lef_files="A B" -rd title=TEXT -rd width=PIXELS -rd out=PNG

import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds = gds  # noqa: F821 (set by -rd)
def_file = def_file  # noqa: F821
lef_files = lef_files.split()  # noqa: F821
title = title  # noqa: F821
width = int(width)  # noqa: F821
out = out  # noqa: F821


# KLayout ends with status 0 on SystemExit with a message, so a failure
# prints its reason and exits with 1.
def fail(message):
    print(f"picture failed: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Colours and sizes
# -----------------------------------------------------------------------------
# Text height is a share of the die's width and the margins are counted in
# text heights, so both levels read alike at the same picture width.
BACKGROUND  = 0xffffff
INK         = 0x1a1a1a
LOGIC       = 0x8fb3de
REGISTER    = 0x3a619c
SRAM_FILL   = 0xf4cd6a
SRAM_FRAME  = 0x8a5a00
LANE_FRAME  = 0xd2451e
KEEPOUT     = 0xc0181c
PIN         = 0x9a2fa8

TEXT_SHARE  = 0.017
MARGIN      = 2.6
LEGEND      = 3.2

# Instance names to labels
LABELS = [
    (r".*g_pair\[(\d+)\]\..*u_ram_(even|odd).*", r"page buffer \1 \2"),
    (r".*u_desc_(even|odd).*",                   r"desc. \1"),
    (r".*g_spill_ram\[(\d+)\].*",                r"spill \1"),
    (r".*g_prefetch_ram\[(\d+)\].*",             r"prefetch \1"),
    (r"u_lane(\d+)",                             r"lane \1"),
]

# -----------------------------------------------------------------------------
# Layout and its outline
# -----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

die = None
die_layer = layout.find_layer(235, 0)
if die_layer is not None:
    for shape in top.shapes(die_layer).each():
        die = shape.dbbox()
if die is None:
    die = top.dbbox()

text_height = TEXT_SHARE * die.width()

# -----------------------------------------------------------------------------
# Macro sizes
# -----------------------------------------------------------------------------
macro_sizes = {}
for name in lef_files:
    macro = None
    with open(name) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                macro_sizes[macro] = (float(words[1]), float(words[3]))

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# The blockages stand ahead of the nets, so reading stops there.
keepouts = []
blocked_layers = collections.defaultdict(list)
def_units = 1000.0
rect = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(def_file) as design:
    in_blockages = False
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = float(words[3])
        elif words[0] == "BLOCKAGES":
            in_blockages = True
        elif in_blockages and words[0] == "END":
            break
        elif words[0] in ("SPECIALNETS", "NETS"):
            break
        elif in_blockages and words[0] == "-":
            match = rect.search(line)
            if not match:
                fail(f"blockage not read: {line.strip()}")
            box = db.DBox(*(int(value) / def_units for value in match.groups()))
            if words[1] == "PLACEMENT":
                keepouts.append(box)
            elif words[1] == "LAYER":
                blocked_layers[(box.left, box.bottom, box.right, box.top)].append(words[2])

# -----------------------------------------------------------------------------
# Picture layers
# -----------------------------------------------------------------------------
layers = {name: layout.layer(db.LayerInfo(name)) for name in (
    "logic", "register", "sram", "lane", "keepout", "pin", "die", "back", "label")}

# Every cell master gets its outline on the layer of its kind, so the
# placement shows through the hierarchy. Filler, decap and tap cells get
# none, so the shade follows the density of the logic alone.
boundary = layout.find_layer(100, 0)
if boundary is None:
    fail(f"no cell outlines (layer 100/0) in {gds}")
kinds_seen = set()
for cell in layout.each_cell():
    name = cell.name
    if name in macro_sizes:
        kind = "sram" if cell.child_cells() == 0 else "lane"
        cell.shapes(layers[kind]).insert(db.DBox(0, 0, *macro_sizes[name]))
    elif re.match(r"(FILLER|DECAP|TAPCELL)", name):
        continue
    elif cell.shapes(boundary).is_empty():
        if cell.is_empty() and cell.child_cells() == 0 and not cell.is_top():
            fail(f"no size for the empty cell {name}: its LEF is missing")
        continue
    else:
        kind = "register" if re.match(r"(DFF|SDF)", name) else "logic"
        cell.shapes(layers[kind]).insert(cell.dbbox_per_layer(boundary))
    kinds_seen.add(kind)

top.shapes(layers["die"]).insert(die)
for box in keepouts:
    top.shapes(layers["keepout"]).insert(box)
if keepouts:
    kinds_seen.add("keepout")

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Pin shapes are far below a pixel, so each gets a tick of a few pixels in
# the margin beside its edge. Power pins inside the die are left out. Port
# names are grouped by edge for the margins.
pixel = (die.width() + 2 * MARGIN * text_height) / width
tick = 0.6 * text_height
half = 0.8 * pixel
edge_ports = collections.defaultdict(collections.Counter)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        for shape in top.shapes(index).each():
            where = shape.dbbox().center()
            if abs(where.y - die.top) < 1.0:
                mark = db.DBox(where.x - half, die.top, where.x + half, die.top + tick)
            elif abs(where.y - die.bottom) < 1.0:
                mark = db.DBox(where.x - half, die.bottom - tick, where.x + half, die.bottom)
            elif abs(where.x - die.left) < 1.0:
                mark = db.DBox(die.left - tick, where.y - half, die.left, where.y + half)
            elif abs(where.x - die.right) < 1.0:
                mark = db.DBox(die.right, where.y - half, die.right + tick, where.y + half)
            else:
                continue
            top.shapes(layers["pin"]).insert(mark)
            kinds_seen.add("pin")
    elif info.datatype == 2:
        for shape in top.shapes(index).each():
            if not shape.is_text() or shape.text_string in ("VDD", "VSS"):
                continue
            where = shape.text_dpos
            distance = {"north": die.top - where.y, "south": where.y - die.bottom,
                        "west": where.x - die.left, "east": die.right - where.x}
            group = re.sub(r"\d*(_.*)?$", "", shape.text_string)
            edge_ports[min(distance, key=distance.get)][group] += 1

# -----------------------------------------------------------------------------
# Labels
# -----------------------------------------------------------------------------
font = db.TextGenerator.default_generator()


def label(text, box, height, vertical=False, back=True):
    region = font.text(text, dbu, height / font.dheight())
    length = box.height() if vertical else box.width()
    natural = region.bbox().width() * dbu
    if natural > 0.9 * length:
        region = font.text(text, dbu, height / font.dheight() * 0.9 * length / natural)
    if vertical:
        region.transform(db.Trans(1, False, 0, 0))
    shift = box.center() - region.bbox().to_dtype(dbu).center()
    region.transform(db.DCplxTrans(1, 0, False, shift.x, shift.y).to_itrans(dbu))
    if back:
        pad = int(0.35 * height / dbu)
        top.shapes(layers["back"]).insert(region.bbox().enlarged(pad, pad))
    top.shapes(layers["label"]).insert(region)


def label_lines(lines, box, height):
    pitch = 1.6 * height
    for number, text in enumerate(lines):
        y = box.center().y + (0.5 * (len(lines) - 1) - number) * pitch
        row = db.DBox(box.left, y - 0.5 * pitch, box.right, y + 0.5 * pitch)
        label(text, row, height)


def instance_label(name):
    for pattern, replacement in LABELS:
        if re.fullmatch(pattern, name):
            return re.sub(pattern, replacement, name)
    return name


for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name not in macro_sizes:
        continue
    box = instance.dcplx_trans * db.DBox(0, 0, *macro_sizes[cell_name])
    text = instance_label(instance.property(1) or cell_name)
    if instance.cell.child_cells() == 0:
        vertical = box.height() > box.width()
        short = box.width() if vertical else box.height()
        label(text, box, min(text_height, 0.55 * short), vertical, back=False)
    else:
        label(text, box, 1.1 * text_height)

for box in keepouts:
    lines = ["keep-out", "no cells"]
    layer_names = blocked_layers.get((box.left, box.bottom, box.right, box.top))
    if layer_names:
        lines.append(f"no wires {layer_names[0]} to {layer_names[-1]}")
    label_lines(lines, box, 0.8 * text_height)

# Port groups in the margin beside their edge
band = MARGIN * text_height
sides = {
    "north": (db.DBox(die.left, die.top + tick, die.right, die.top + band), False),
    "south": (db.DBox(die.left, die.bottom - band, die.right, die.bottom - tick), False),
    "west":  (db.DBox(die.left - band, die.bottom, die.left - tick, die.top), True),
    "east":  (db.DBox(die.right + tick, die.bottom, die.right + band, die.top), True),
}
for edge, (box, vertical) in sides.items():
    if edge_ports[edge]:
        groups = ", ".join(group for group, _ in edge_ports[edge].most_common())
        label(f"{edge} ports: {groups}", box, 0.8 * text_height, vertical, back=False)

# -----------------------------------------------------------------------------
# Legend
# -----------------------------------------------------------------------------
# Two rows below the south margin: a swatch and a name for each kind drawn,
# then the title with the build and the die size.
legend_names = [
    ("logic", "logic"), ("register", "flip-flops"), ("sram", "SRAM"),
    ("lane", "lane"), ("keepout", "keep-out"), ("pin", "pins"),
]
legend_height = 0.8 * text_height
row_top = die.bottom - band
row = db.DBox(die.left, row_top - LEGEND * text_height, die.right, row_top)
swatch = legend_height
x = row.left
y = row_top - legend_height
for kind, name in legend_names:
    if kind not in kinds_seen:
        continue
    top.shapes(layers[kind]).insert(db.DBox(x, y - swatch / 2, x + 1.6 * swatch, y + swatch / 2))
    x += 2.2 * swatch
    text_width = font.text(name, dbu, legend_height / font.dheight()).bbox().width() * dbu
    label(name, db.DBox(x, y - legend_height, x + text_width, y + legend_height), legend_height, back=False)
    x += text_width + 2 * swatch
size = f"{die.width():.1f} x {die.height():.1f} um"
y -= 2 * legend_height
label(f"{title}, {size}, wires not drawn",
      db.DBox(row.left, y - legend_height, row.right, y + legend_height), legend_height, back=False)

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(name, colour, frame=None, pattern=0, line=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)


# Layers listed later are drawn over earlier ones
show("logic", LOGIC, line=0)
show("register", REGISTER, line=0)
show("sram", SRAM_FILL, frame=SRAM_FRAME)
show("lane", LANE_FRAME, pattern=1, line=3)
show("keepout", KEEPOUT, pattern=5, line=2)
show("die", INK, pattern=1, line=2)
show("pin", PIN, line=0)
show("back", BACKGROUND, line=0)
show("label", INK, line=0)

view.max_hier()
frame = die.enlarged(band, band)
frame = db.DBox(frame.left, row.bottom, frame.right, frame.top)
height = int(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
print(f"picture written: {out} ({width} x {height})")

# ============================================================================
# image.py : layout picture of cells and clock nets
# ============================================================================

import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]

WIDTH = 800

# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(kit, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)] + extra_lefs

sizes, blocks = {}, set()
for name in lefs:
    macro = None
    with open(name) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)

# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------

REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")

units, die = 1000, None
components, keepouts, clock_wires = [], [], []
masters, clock_cells = {}, set()


def read_component(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            components.append((words[1].replace("\\", ""), words[2], x, y, orient))
            masters[components[-1][0]] = words[2]
            return


def read_blockage(words):
    if words[1] == "PLACEMENT" and "RECT" in words:
        index = words.index("RECT")
        keepouts.append([int(words[index + offset]) for offset in (2, 3, 6, 7)])


def read_net(words):
    index = 2
    pins = []
    while words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    rest = words[index:]
    clock = words[1].startswith("clk") or any(
        rest[position:position + 2] == ["USE", "CLOCK"] for position in range(len(rest) - 1))
    if not clock:
        return

    # Every cell on a clock net other than at a clock pin is part of the tree.
    names = [(instance.replace("\\", ""), pin) for instance, pin in pins if instance != "PIN"]
    clock_cells.update(instance for instance, pin in names if pin.upper() != "CLK")
    leaf = any(masters.get(instance, "").startswith(REGISTERS) for instance, pin in names)

    wire = None
    x = y = 0
    position = 0
    while position < len(rest):
        word = rest[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            wire = []
            clock_wires.append((wire, "leaf" if leaf else "tree"))
            position += 2
        elif word == "RECT":
            position += 6
        elif word == "(" and wire is not None:
            x = x if rest[position + 1] == "*" else int(rest[position + 1])
            y = y if rest[position + 2] == "*" else int(rest[position + 2])
            wire.append((x, y))
            position = rest.index(")", position) + 1
        else:
            position += 1


readers = {"COMPONENTS": read_component, "BLOCKAGES": read_blockage, "NETS": read_net}
section, words = None, []
with open(definition) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        if section is None:
            if fields[0] in readers:
                section = fields[0]
            elif fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                die = db.Box(int(fields[2]), int(fields[3]), int(fields[6]), int(fields[7]))
            continue
        if fields == ["END", section]:
            section = None
            continue
        words += fields
        if fields[-1] == ";":
            readers[section](words)
            words = []

# ----------------------------------------------------------------------------
# Shapes by kind
# ----------------------------------------------------------------------------

# Layers are drawn in this order, each over the ones before it. Nets that
# reach registers go under them, because at 800 pixels across their stubs
# would hide every register. Clock cells go over the rest of the tree.
styles = [
    ("filler",   0xe4e4e4, 0),
    ("logic",    0xa8cc9c, 0),
    ("leaf",     0xff8c00, 0),
    ("register", 0x3f6fd0, 0),
    ("tree",     0xff8c00, 0),
    ("clock",    0xe8140c, 0),
    ("block",    0x303030, 1),
    ("keepout",  0x303030, 5),
    ("outline",  0x303030, 1),
    ("label",    0x000000, 1),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("text-point-mode", "false")
view.set_config("bitmap-oversampling", "2")
cellview = view.cellview(view.create_layout(True))
layout = cellview.layout()
layout.dbu = 1.0 / units
layers = {name: layout.layer(number + 1, 0, name) for number, (name, _, _) in enumerate(styles)}
design = layout.create_cell("design")
shapes = {name: design.shapes(layer) for name, layer in layers.items()}


def kind(instance, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "filler"
    if master.startswith(REGISTERS):
        return "register"
    if master.startswith("ICG") or instance in clock_cells:
        return "clock"
    return "logic"


# A long strip is cut into rows of a readable aspect, stacked with the west
# end on top and each row labelled with its x range (the client's 475 x 12.69
# um strip gives four rows).
folds = max(1, round(math.sqrt(die.width() / die.height() / 2)))
span = math.ceil(die.width() / folds)
gap = 0.06 * span
pixel = 1.04 * span / WIDTH

for instance, master, x, y, orient in components:
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master in blocks or master.startswith("fakeram"):
        shapes["block"].insert(box)
        label = db.Text(instance.replace(".", "\n"), db.Trans(box.center()))
        label.halign, label.valign = db.Text.HAlignCenter, db.Text.VAlignCenter
        shapes["label"].insert(label)
    else:
        shapes[kind(instance, master)].insert(box)

for wire, name in clock_wires:
    if len(wire) > 1:
        shapes[name].insert(db.Path([db.Point(x, y) for x, y in wire], round(pixel)))
for box in keepouts:
    shapes["keepout"].insert(db.Box(*box))
shapes["outline"].insert(die)

top = layout.create_cell("picture")
for fold in range(folds):
    window = db.Box(die.left + fold * span, die.bottom, die.left + (fold + 1) * span, die.top)
    shift = db.Trans(db.Vector(-fold * span, -round(fold * (die.height() + gap))))
    top.insert(db.CellInstArray(layout.clip(design.cell_index(), window), shift))
    if folds > 1:
        note = f"x {window.left / units:.0f} to {min(window.right, die.right) / units:.0f} um"
        top.shapes(layers["label"]).insert(
            db.Text(note, shift * db.Trans(db.Point(window.left, window.top + round(0.2 * gap)))))

# ----------------------------------------------------------------------------
# Legend and scale bar
# ----------------------------------------------------------------------------

base = top.bbox().bottom - round(20 * pixel)
entries = [("register", "register"), ("logic", "logic"), ("clock", "clock cell"),
           ("tree", "clock net"), ("filler", "fill, tap")] + [("keepout", "keep-out")] * bool(keepouts)
for number, (name, text) in enumerate(entries):
    left = die.left + round(number * 100 * pixel)
    top.shapes(layers[name]).insert(db.Box(left, base, left + round(10 * pixel), base + round(10 * pixel)))
    label = db.Text(text, db.Trans(db.Point(left + round(14 * pixel), base + round(5 * pixel))))
    label.valign = db.Text.VAlignCenter
    top.shapes(layers["label"]).insert(label)

step = 10 ** math.floor(math.log10(span / units / 8))
length = max(factor * step for factor in (1, 2, 5) if factor * step <= span / units / 6)
left = die.left + round(640 * pixel)
right = left + length * units
top.shapes(layers["tree"]).insert(db.Box(left, base + round(3 * pixel), right, base + round(7 * pixel)))
label = db.Text(f"{length:g} um", db.Trans(db.Point(right + round(6 * pixel), base + round(5 * pixel))))
label.valign = db.Text.VAlignCenter
top.shapes(layers["label"]).insert(label)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

cellview.cell = top
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name, color, pattern = styles[node.source_layer - 1]
    node.fill_color = node.frame_color = color
    node.dither_pattern = pattern
    node.width = 2 if name in ("block", "keepout", "outline") else 1
    view.set_layer_properties(iterator, node)
    iterator.next()

view.max_hier()
area = top.dbbox()
margin = 0.02 * area.width()
area = area.enlarged(margin, margin)
height = round(WIDTH * area.height() / area.width())
view.zoom_box(area)
view.save_image(picture, WIDTH, height)
print(f"image: {picture} {WIDTH} x {height}, {len(components)} cells, {len(clock_wires)} clock wires")

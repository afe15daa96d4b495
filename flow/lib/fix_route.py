# ============================================================================
# fix_route.py : route the fix stage's nets with every other wire held
# ============================================================================
#
# The detailed router of this release routes every net of a database again
# (see the round in flow/lib/eco.tcl), and from a routed .odb it stopped
# with a crash while writing its pin access points. This session therefore
# starts from the DEF that flow/lib/fix.tcl wrote, makes every net that it
# did not change special, with its routed shapes (segments, vias and the
# router's patches) as special wires that the router must keep clear of,
# and routes the changed nets alone. Their new wiring is then spliced into
# the stage's DEF in place of their empty entries, so that every other net
# keeps its wiring as it was, byte for byte.
#
# Run as: LEVEL=... openroad -python -no_splash flow/lib/fix_route.py
# Reads build/LEVEL/5_fix_edit.def and 5_fix.nets; writes 5_fix_route.def,
# 5_fix_drc.rpt, 5_fix.routed and 5_fix.def. An unparsed line or a net
# left unrouted stops it with an error; design-rule markers on the routed
# nets are judged by flow/lib/fix_check.tcl.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
build = f"build/{level}"
edit_def = f"{build}/5_fix_edit.def"
route_def = f"{build}/5_fix_route.def"
out_def = f"{build}/5_fix.def"
drc_report = f"{build}/5_fix_drc.rpt"

start = time.time()


def fail(message):
    print(f"fix_route: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"fix_route: {message} ({time.time() - start:.0f} s)", flush=True)


with open(f"{build}/5_fix.nets") as handle:
    touched = [line.strip() for line in handle if line.strip()]
with open(f"{build}/5_fix.cells") as handle:
    new_cells = [line.strip() for line in handle if line.strip()]
if not touched:
    fail("no nets to route: the stage passes the swap database on, and this script is not run")

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/lib/openroad.tcl")
design.evalTclString(
    "read_lef $tech_lef; foreach lef $cell_lefs { read_lef $lef }; read_lef $sram_lef;"
    " foreach block $hardened_blocks { read_lef [block_view $block lef] }")
design.evalTclString(f"read_def {edit_def}")
block = design.getBlock()
db_tech = design.getTech().getDB().getTech()


def design_value(name):
    """A number from the level's fix settings (flow/LEVEL/fix.tcl)."""
    text = design.evalTclString(f"set {name}")
    try:
        return float(text)
    except ValueError:
        fail(f"setting {name} is not a number: {text}")


design.evalTclString("source flow/$level/fix.tcl")
# A new cell's pins sit among held wires that the router cannot move: in
# the first run, four shorts on M2 beside two buffers were left after 64
# iterations. Signal nets with a shape within this distance of a new cell's
# pins are routed again too; clock nets stay held.
release_um = design_value("fix_release_um")
# Markers that an earlier pass's check found on a routed net
# (flow/lib/fix_check.tcl): the router keeps clear of held wires but checks
# no corner spacing against them, so each marker's place becomes a routing
# blockage on its layer for the next pass. With fix_release_at_markers set,
# a held net with a wire in a marker's place that is short enough to
# release (below) is routed again instead, and that place is then left
# unblocked, since the router checks routed nets against each other: a
# blockage there can take the routed net's only way to its pin (the final
# tile's fix stage in the thirteenth pass: a corner-spacing marker beside a
# pin on M2, then a short with the blockage itself in each of five further
# passes). The blockages stay in this session; only the nets' wiring goes
# into the stage's DEF.
blocked = []
if os.path.exists(f"{build}/5_fix.blocks"):
    with open(f"{build}/5_fix.blocks") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"5_fix.blocks: unparsed line: {line.strip()}")
            blocked.append((fields[0], *map(int, fields[1:])))

# Only wires on the pin layers and the next one up crowd a cell's pins:
# nets that only cross over it higher up stay held.
release_level = 3
# Long nets stay held: routed again, a broadcast could come back slower.
release_length_um = design_value("fix_release_length_um")
release_at_markers = design_value("fix_release_at_markers") != 0


# ----------------------------------------------------------------------------
# The DEF's NETS section: each net's text, and the router's patches
# ----------------------------------------------------------------------------

def net_entries(path):
    """Ordered {name: text} of the NETS section, and the lines around it."""
    with open(path) as handle:
        lines = handle.readlines()
    begin = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    name = None
    for line in lines[begin + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            if name in entries:
                fail(f"{path}: net {name} twice")
            entries[name] = []
        elif name is None:
            fail(f"{path}: line before the first net: {line.rstrip()}")
        entries[name].append(line)
    return lines[:begin + 1], entries, lines[end:]


PATCH = re.compile(r"(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT "
                   r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")

head, entries, tail = net_entries(edit_def)
patches = {}
for name, text in entries.items():
    for line in text:
        if "RECT" not in line:
            continue
        match = PATCH.search(line)
        if not match:
            fail(f"{edit_def}: unparsed patch in net {name}: {line.strip()}")
        layer = match.group(1)
        x, y, x1, y1, x2, y2 = map(int, match.groups()[1:])
        patches.setdefault(name, []).append((layer, x + x1, y + y1, x + x2, y + y2))
note(f"{len(entries)} nets in the DEF, {sum(map(len, patches.values()))} patches on {len(patches)} nets")

for name in touched:
    if name not in entries:
        fail(f"changed net {name} is not in {edit_def}")
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the database")
    if net.getWire() is not None:
        fail(f"changed net {name} still has wires")

# ----------------------------------------------------------------------------
# Hold every other net: its shapes become special wires
# ----------------------------------------------------------------------------

margin = int(round(release_um * block.getDbUnitsPerMicron()))
windows = []
for name in new_cells:
    inst = block.findInst(name)
    if inst is None:
        fail(f"new cell {name} is not in the database")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))


def near_new_cell(x1, y1, x2, y2, layer):
    if layer.getRoutingLevel() > release_level:
        return False
    return any(x1 <= wx2 and x2 >= wx1 and y1 <= wy2 and y2 >= wy1 for wx1, wy1, wx2, wy2 in windows)




def at_markers(layer, x1, y1, x2, y2):
    """Indices of the marker places that a metal shape overlaps, where held
    nets there are released."""
    if not release_at_markers:
        return []
    return [index for index, (name, bx1, by1, bx2, by2) in enumerate(blocked)
            if name == layer.getName() and x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1]


released = []
released_at_markers = []
marker_released = set()
marker_held = set()
held = 0
shapes = 0
unmatched = set(patches)
touched_set = set(touched)
for net in block.getNets():
    name = net.getName()
    if name in touched_set or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    boxes = []
    near = False
    markers = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    fail(f"net {name}: a via without a master")
                boxes.append((via, x, y))
                near = near or near_new_cell(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                             via.getBottomLayer())
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                near = near or near_new_cell(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                             shape.getTechLayer())
                markers.update(at_markers(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                          shape.yMax()))
    for layer, x1, y1, x2, y2 in patches.get(name, []):
        tech_layer = db_tech.findLayer(layer)
        if tech_layer is None:
            fail(f"net {name}: patch on unknown layer {layer}")
        near = near or near_new_cell(x1, y1, x2, y2, tech_layer)
        markers.update(at_markers(tech_layer, x1, y1, x2, y2))
        boxes.append((tech_layer, x1, y1, x2, y2))
    short = wire.getLength() <= release_length_um * block.getDbUnitsPerMicron()
    if (near or markers) and short and net.getSigType() != "CLOCK":
        unmatched.discard(name)
        odb.dbWire_destroy(wire)
        released.append(name)
        if markers:
            marker_released.update(markers)
            released_at_markers.append(name)
        continue
    marker_held.update(markers)
    swire = odb.dbSWire_create(net, "ROUTED")
    for box in boxes:
        if len(box) == 3:
            odb.dbSBox_create(swire, box[0], box[1], box[2], "NONE")
        else:
            odb.dbSBox_create(swire, *box, "NONE")
        shapes += 1
    unmatched.discard(name)
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
if unmatched:
    fail(f"{len(unmatched)} nets with patches were not held, e.g. {sorted(unmatched)[:3]}")
note(f"{held} nets held as special wires ({shapes} shapes); {len(touched)} changed nets and "
     f"{len(released)} beside new cells or at earlier markers to route: {' '.join(released)}")
note(f"{len(released_at_markers)} of them at earlier markers: {' '.join(released_at_markers)}")
touched += released

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

unblocked = 0
for index, (layer, x1, y1, x2, y2) in enumerate(blocked):
    tech_layer = db_tech.findLayer(layer)
    if tech_layer is None:
        fail(f"5_fix.blocks: unknown layer {layer}")
    if index in marker_released and index not in marker_held:
        unblocked += 1
        continue
    odb.dbObstruction_create(block, tech_layer, x1, y1, x2, y2)
note(f"{len(blocked) - unblocked} routing blockages at earlier markers, {unblocked} places left open "
     f"where a held net was released")
design.evalTclString("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
design.evalTclString("set_routing_layers -clock M4-$max_routing_layer")
design.evalTclString("set_global_routing_layer_adjustment "
                     "$min_routing_layer-$max_routing_layer $route_adjustment")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 24 -verbose 1")
violations = int(design.evalTclString("detailed_route_num_drvs"))
note(f"routing violations: {violations}; fix_check.tcl checks the routed nets and blocks "
     f"each marker's place for the next pass")
for name in touched:
    if block.findNet(name).getWire() is None:
        fail(f"net {name} was not routed")
design.evalTclString(f"write_def {route_def}")
with open(f"{build}/5_fix.routed", "w") as handle:
    handle.write("".join(f"{name}\n" for name in touched))

# ----------------------------------------------------------------------------
# Splice the new wiring into the stage's DEF
# ----------------------------------------------------------------------------

_, routed, _ = net_entries(route_def)
for name in touched:
    if name not in routed or not any("ROUTED" in line for line in routed[name]):
        fail(f"net {name} has no wiring in {route_def}")
    entries[name] = routed[name]
with open(out_def, "w") as handle:
    handle.writelines(head)
    for text in entries.values():
        handle.writelines(text)
    handle.writelines(tail)
note(f"{out_def}: {len(touched)} nets routed again, {len(entries) - len(touched)} as they were")

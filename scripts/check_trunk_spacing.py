# Clock trunk spacing check

# Usage: openroad -python -exit -no_init scripts/check_trunk_spacing.py
# Environment: CHECK_ODB (routed database, default the final one),
# TRUNK_PIN_REACH_UM (default 3.0), SPACING_OUT (table of every place, default
# build/layout_checks/trunk_spacing.tsv), SPACING_LIST (places printed,
# default 20).
# Exit status 1 on a place under the spacing, 2 when the check cannot run.
#
# The trunk rule of the grade (specification, Clocking) puts the trunk on
# Metal4 and Metal5 at 0.40 um width and 0.42 um spacing. The sign-off
# routing check holds every net to the LEF's spacing, and check_trunk.tcl
# measures the layers and the width. This check measures the spacing: it
# finds every shape of another net on Metal4 and Metal5 that lies closer than
# 0.42 um, edge to edge, to a trunk wire, a trunk via's landing or a trunk
# patch. The other shapes are the wires, via landings and patches of every
# other net (the other trunk nets and the power grid included), the block
# pins, the pins and obstructions of the macros and the block's own
# obstructions. The distance between two rectangles is the Euclidean one, so
# two corners 0.30 um apart in x and y are 0.42 um apart.
#
# Left out, each with its reason:
# - shapes of the same trunk net, since a net does not keep spacing to itself;
# - the trunk net's pin access: a Metal4 or Metal5 shape narrower than the
#   trunk width, or the landing of a via that leaves Metal4 and Metal5 (Via3
#   down to Metal3, TopVia1 up to TopMetal1), that lies wholly inside the
#   outline of one of the net's own instances or block pins grown by
#   TRUNK_PIN_REACH_UM. The trunk net meets its pins on Metal1 (and clk_core
#   on its Metal4 block pin), so the router drops a via stack there at the
#   layers' default sizes; check_trunk.tcl accepts the same shapes as pin
#   access, and the rule is not applied to them here either. Such a shape of
#   another trunk net still counts as that net's shape when it lies beside
#   this net's trunk wire.

import math
import os
import sys
import traceback

import odb

odb_file = os.environ.get("CHECK_ODB", "build/flow/results/6_final.odb")
pin_reach_um = float(os.environ.get("TRUNK_PIN_REACH_UM", "3.0"))
table_file = os.environ.get("SPACING_OUT", "build/layout_checks/trunk_spacing.tsv")
list_count = int(os.environ.get("SPACING_LIST", "20"))
trunk_layers = ("Metal4", "Metal5")
trunk_width_um = 0.40
trunk_spacing_um = 0.42
bin_um = 10.0


def say(text):
    print(f"trunk spacing: {text}", flush=True)


def give_up(text):
    say(f"FAIL {text}")
    say("TRUNK SPACING FAIL (not run to the end)")
    sys.stdout.flush()
    os._exit(2)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    give_up(f"the check stopped: {value}")


sys.excepthook = crashed

if not os.path.isfile(odb_file):
    give_up(f"{odb_file} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
if db.getChip() is None or db.getChip().getBlock() is None:
    give_up(f"{odb_file} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
trunk_width = round(trunk_width_um * dbu)
spacing = round(trunk_spacing_um * dbu)
pin_reach = round(pin_reach_um * dbu)
say(f"checking {odb_file}: shapes of other nets within {trunk_spacing_um} um of the trunk on "
    f"{' and '.join(trunk_layers)}, trunk pin access within {pin_reach_um} um left out")


# Find the trunk nets from the connectivity, as check_trunk.tcl does
# The walk starts at each clock port and passes buffers, inverters, delay
# cells and clock gates. A net is a trunk net when it drives no flip-flop,
# latch or SRAM clock pin itself.
def is_clock_sink(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return pin.endswith("CLK")
    name = master.getName()
    return name.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dlh", "sg13g2_dll")) and \
        pin in ("CLK", "GATE", "GATE_N")


trunk_nets = []
seen = set()
for port in ("clk_core", "clk_reg"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        give_up(f"clock port {port} is missing")
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        sinks = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if is_clock_sink(iterm):
                sinks += 1
            elif (master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and pin == "A") or \
                    (master.startswith(("sg13g2_lgcp", "sg13g2_slgcp")) and pin == "CLK"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
        if sinks == 0:
            trunk_nets.append(net)
if not trunk_nets:
    give_up("no trunk net found")
trunk_names = {net.getName() for net in trunk_nets}
say(f"{len(trunk_nets)} trunk nets found from clk_core and clk_reg")

# The rule itself must ask for the spacing
rule = block.findNonDefaultRule("trunk")
rule_faults = []
if rule is None:
    rule_faults.append("the block has no trunk rule")
else:
    for name in trunk_layers:
        layer_rule = rule.getLayerRule(tech.findLayer(name))
        if layer_rule is None or layer_rule.getSpacing() < spacing:
            rule_faults.append(f"the trunk rule asks for less than {trunk_spacing_um} um spacing on {name}")


# Return how far a box reaches out of the nearest pin outline of the net
def pin_distance(net, box):
    x_low, y_low, x_high, y_high = box
    nearest = None
    outlines = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            outlines.extend(bpin.getBoxes())
    for outline in outlines:
        dx = max(0, outline.xMin() - x_low, x_high - outline.xMax())
        dy = max(0, outline.yMin() - y_low, y_high - outline.yMax())
        distance = max(dx, dy)
        nearest = distance if nearest is None else min(nearest, distance)
    return math.inf if nearest is None else nearest


# Return the Metal4 and Metal5 boxes of a via, relative to its origin
via_cache = {}


def via_boxes(via):
    key = (via.getObjectType(), via.getId())
    if key not in via_cache:
        boxes = []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in trunk_layers:
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        bottom = via.getBottomLayer().getName()
        top = via.getTopLayer().getName()
        via_cache[key] = (boxes, bottom in trunk_layers and top in trunk_layers)
    return via_cache[key]


# Return the Metal4 and Metal5 shapes of a net's wire
# Each shape is (layer, box, kind, on_trunk): kind is wire, via or patch, and
# on_trunk tells whether it belongs to the trunk as the rule sees it (a wire at
# the trunk width, a via between Metal4 and Metal5, a patch), as against a
# narrow wire or the landing of a via that leaves the trunk layers.
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()


def wire_shapes(wire, net_name):
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes, inside = via_boxes(via)
                if boxes:
                    x = path_shape.point.getX()
                    y = path_shape.point.getY()
                    for layer, x1, y1, x2, y2 in boxes:
                        shapes.append((layer, (x + x1, y + y1, x + x2, y + y2),
                                       f"via {via.getName()}", inside))
            else:
                layer = shape.getTechLayer().getName()
                if layer in trunk_layers:
                    width = min(shape.getDX(), shape.getDY())
                    shapes.append((layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                                   "wire", width >= trunk_width))

    # Patches, which the path iterator skips
    # The decoder gives no patch offsets in Python, so they are read from the
    # wire's own data: opcode 14 (the low five bits) is a patch, and its four
    # offsets from the current point follow it. The two counts must agree.
    offsets = []
    for index in range(wire.length()):
        if (wire.getOpcode(index) & 31) == 14:
            offsets.append([wire.getData(index + step) for step in range(4)])
    decoded = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.JUNCTION,
                odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in path_ops:
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if decoded >= len(offsets):
                give_up(f"{net_name}: more patches decoded than the wire data holds")
            x1, y1, x2, y2 = offsets[decoded]
            decoded += 1
            if layer.getName() in trunk_layers:
                shapes.append((layer.getName(), (x + x1, y + y1, x + x2, y + y2), "patch", True))
    if decoded != len(offsets):
        give_up(f"{net_name}: patches unparsed ({decoded} decoded, {len(offsets)} in the wire data)")
    return shapes


# Collect the trunk's shapes and every other shape on the trunk layers
def bin_range(low, high):
    return range(int(low // (bin_um * dbu)), int(high // (bin_um * dbu)) + 1)


trunk_bins = {}
trunk_shapes = 0
access_left_out = 0
others = []
for net in block.getNets():
    wire = net.getWire()
    name = net.getName()
    if wire is not None:
        shapes = wire_shapes(wire, name)
        for layer, box, kind, on_trunk in shapes:
            others.append((layer, box, name, kind))
        if name in trunk_names:
            for layer, box, kind, on_trunk in shapes:
                if not on_trunk and pin_distance(net, box) <= pin_reach:
                    access_left_out += 1
                    continue
                trunk_shapes += 1
                for bx in bin_range(box[0] - spacing, box[2] + spacing):
                    for by in bin_range(box[1] - spacing, box[3] + spacing):
                        trunk_bins.setdefault((layer, bx, by), []).append((box, name, kind))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                boxes, inside = via_boxes(via)
                x, y = sbox.getViaXY()
                for layer, x1, y1, x2, y2 in boxes:
                    others.append((layer, (x + x1, y + y1, x + x2, y + y2), name, f"grid via {via.getName()}"))
            elif sbox.getTechLayer().getName() in trunk_layers:
                others.append((sbox.getTechLayer().getName(),
                               (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), name, "grid wire"))
for bterm in block.getBTerms():
    name = bterm.getNet().getName() if bterm.getNet() is not None else bterm.getName()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in trunk_layers:
                others.append((box.getTechLayer().getName(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name, f"block pin {bterm.getName()}"))
macro_shapes = 0
for inst in block.getInsts():
    master = inst.getMaster()
    geometry = []
    for mterm in master.getMTerms():
        iterm = inst.findITerm(mterm.getName())
        net = iterm.getNet() if iterm is not None else None
        owner = net.getName() if net is not None else f"{inst.getName()}/{mterm.getName()} (unconnected)"
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                geometry.append((box, owner, f"pin {inst.getName()}/{mterm.getName()}"))
    for box in master.getObstructions():
        geometry.append((box, f"obstruction of {inst.getName()}", "macro obstruction"))
    transform = inst.getTransform()
    for box, owner, kind in geometry:
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in trunk_layers:
            continue
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = [corner.getX() for corner in corners]
        ys = [corner.getY() for corner in corners]
        others.append((layer.getName(), (min(xs), min(ys), max(xs), max(ys)), owner, kind))
        macro_shapes += 1
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() in trunk_layers:
        others.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       "block obstruction", "obstruction"))
if trunk_shapes == 0:
    give_up("no trunk shape on Metal4 or Metal5")
say(f"{trunk_shapes} trunk shapes ({access_left_out} pin access shapes left out), "
    f"{len(others)} shapes on {' and '.join(trunk_layers)} in all, {macro_shapes} of them of instances")


# Return the Euclidean distance between two boxes, in database units squared
def distance_squared(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx * dx + dy * dy


# Tell whether the other shape runs beside the trunk shape or meets it end on
def facing(trunk_box, other_box):
    overlap_x = min(trunk_box[2], other_box[2]) - max(trunk_box[0], other_box[0])
    overlap_y = min(trunk_box[3], other_box[3]) - max(trunk_box[1], other_box[1])
    if overlap_x > 0 and overlap_y > 0:
        return "overlap"
    if overlap_x > 0 or overlap_y > 0:
        return "side"
    return "corner"


# Name the kind of another shape without its via or pin name
def kind_group(kind):
    for prefix, group in (("via ", "via landing"), ("grid via ", "grid via landing"),
                          ("block pin ", "block pin"), ("pin ", "macro pin")):
        if kind.startswith(prefix):
            return group
    return kind


# Find the places
# A place is one shape of another net within the spacing of a trunk net; it
# is counted once for that trunk net, at its smallest distance.
places = {}
limit = spacing * spacing
for layer, box, owner, kind in others:
    candidates = {}
    for bx in bin_range(box[0], box[2]):
        for by in bin_range(box[1], box[3]):
            for trunk_box, trunk_name, trunk_kind in trunk_bins.get((layer, bx, by), ()):
                if trunk_name == owner:
                    continue
                gap = distance_squared(box, trunk_box)
                if gap < limit:
                    key = (layer, trunk_name, owner, box)
                    if key not in places or gap < places[key][0]:
                        places[key] = (gap, kind, trunk_kind, trunk_box)

# Report
by_layer = {name: 0 for name in trunk_layers}
by_kind = {}
rows = []
for (layer, trunk_name, owner, box), (gap, kind, trunk_kind, trunk_box) in places.items():
    by_layer[layer] += 1
    group = (kind_group(kind), facing(trunk_box, box))
    by_kind[group] = by_kind.get(group, 0) + 1
    rows.append((math.sqrt(gap) / dbu, layer, trunk_name, trunk_kind, owner, kind, facing(trunk_box, box),
                 box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu,
                 trunk_box[0] / dbu, trunk_box[1] / dbu, trunk_box[2] / dbu, trunk_box[3] / dbu))
rows.sort(key=lambda row: (row[0], row[1], row[7], row[8], row[2], row[4]))
if table_file:
    os.makedirs(os.path.dirname(table_file) or ".", exist_ok=True)
    with open(table_file, "w") as stream:
        stream.write("distance_um\tlayer\ttrunk_net\ttrunk_shape\tother_net\tother_shape\tfacing\t"
                     "x_low\ty_low\tx_high\ty_high\ttrunk_x_low\ttrunk_y_low\ttrunk_x_high\ttrunk_y_high\n")
        for row in rows:
            stream.write("%.3f\t%s\t%s\t%s\t%s\t%s\t%s" % row[:7] + "\t%.3f" * 8 % row[7:] + "\n")
for text in rule_faults:
    say(f"FAIL {text}")
say("summary")
for name in trunk_layers:
    print(f"  {'places on ' + name:<28} {by_layer[name]}")
for (kind_class, how), count in sorted(by_kind.items()):
    print(f"  {kind_class + ', ' + how:<28} {count}")
if rows:
    print(f"  {'smallest distance':<28} {rows[0][0]:.3f} um")
for row in rows[:list_count]:
    print("  %.3f um %s: trunk %s (%s), other %s (%s, %s) at (%.3f, %.3f)-(%.3f, %.3f)" % row[:11])
if table_file:
    say(f"every place written to {table_file}")
if rows or rule_faults:
    say(f"FAIL, {len(rows)} places under {trunk_spacing_um} um "
        f"({', '.join(f'{name} {by_layer[name]}' for name in trunk_layers)})")
    sys.stdout.flush()
    os._exit(1)
say(f"PASS, no shape of another net within {trunk_spacing_um} um of the {len(trunk_nets)} trunk nets")

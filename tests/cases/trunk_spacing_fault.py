# Clock trunk spacing check fault

# Usage: FAULT_ODB=OUT.odb openroad -python -exit -no_init tests/cases/trunk_spacing_fault.py
# Environment: CHECK_ODB (routed source database, default the final one),
# FAULT_PLACE (where the damaged place is written, default OUT.odb.place).
# Writes a copy of the routed database in which a block net gets a 2 um
# Metal4 wire beside the middle of the longest Metal4 trunk wire, 0.30 um
# from its edge, and writes the layer, trunk net, other net and distance of
# that place. The trunk spacing check must fail on the copy and list it.

import os
import sys

import odb

source_file = os.environ.get("CHECK_ODB", "build/flow/results/6_final.odb")
out = os.environ["FAULT_ODB"]
place_file = os.environ.get("FAULT_PLACE", f"{out}.place")
gap_um = 0.30
length_um = 2.0


def give_up(text):
    print(f"fault: {text}", flush=True)
    os._exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, source_file)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
metal4 = tech.findLayer("Metal4")

# Find the longest Metal4 wire under the trunk rule
longest = None
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != "trunk" or net.getWire() is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia() and shape.getTechLayer().getName() == "Metal4":
                length = max(shape.getDX(), shape.getDY())
                if longest is None or length > longest[0]:
                    longest = (length, net, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
if longest is None:
    give_up(f"no Metal4 trunk wire in {source_file}")
length, trunk_net, x_low, y_low, x_high, y_high = longest

# Take a routed block net that is not on the clock tree
victim = None
for net in block.getNets():
    if net.getSigType() == "SIGNAL" and net.getNonDefaultRule() is None and net.getWire() is not None \
            and not net.isSpecial() and not net.getName().startswith("clk"):
        victim = net
        break
if victim is None:
    give_up("no routed block net")

# Add the wire beside the trunk wire, on the side of its larger x or y
width = metal4.getWidth()
gap = round(gap_um * dbu)
half = round(length_um * dbu) // 2
encoder = odb.dbWireEncoder()
encoder.append(victim.getWire())
encoder.newPath(metal4, "ROUTED")
if y_high - y_low >= x_high - x_low:
    x = x_high + gap + width // 2
    y = (y_low + y_high) // 2
    encoder.addPoint(x, y - half)
    encoder.addPoint(x, y + half)
else:
    x = (x_low + x_high) // 2
    y = y_high + gap + width // 2
    encoder.addPoint(x - half, y)
    encoder.addPoint(x + half, y)
encoder.end()
print(f"fault: {victim.getName()} gets a {length_um} um Metal4 wire {gap_um} um from the "
      f"{length / dbu} um Metal4 wire of trunk net {trunk_net.getName()}, at ({x / dbu}, {y / dbu})", flush=True)
odb.write_db(db, out)
with open(place_file, "w") as stream:
    stream.write(f"{gap_um:.3f}\tMetal4\t{trunk_net.getName()}\t{victim.getName()}\n")

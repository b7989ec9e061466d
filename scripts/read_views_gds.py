# Hand-off GDS read-back

import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

DIE_WIDTH = 2439.36
DIE_HEIGHT = 1534.68
REQUIRED_LAYERS = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing"] + \
    [f"Metal{level}.drawing" for level in range(1, 6)] + \
    [f"Via{level}.drawing" for level in range(1, 5)] + \
    ["TopVia1.drawing", "TopMetal1.drawing"]
CHIP_LAYERS = ["TopVia2.drawing", "TopMetal2.drawing"]
MACROS = {"RM_IHPSG13_2P_256x32_c2_bm_bist": 8, "RM_IHPSG13_1P_256x32_c2_bm_bist": 1}

failures = []


def fail(message):
    print(f"views: FAIL {message}")
    failures.append(message)


def finish():
    if failures:
        print(f"views: {len(failures)} failures")
        sys.exit(1)
    print("views: PASS")
    sys.exit(0)


# Name the layers after the kit's layer properties
names = {}
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name

# Read the layout
gds_file = globals().get("gds", "build/views/hoodoo_corr.gds")
if not os.path.isfile(gds_file) or os.path.getsize(gds_file) == 0:
    fail(f"{gds_file} is missing or empty")
    finish()
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"GDS {gds_file} unreadable: {error}")
    finish()

# Check the top cell and its size
tops = layout.top_cells()
print(f"views: GDS {gds_file}, {layout.cells()} cells, top cells {', '.join(cell.name for cell in tops)}")
if [cell.name for cell in tops] != ["hoodoo_corr"]:
    fail("GDS top cell is not hoodoo_corr alone")
    finish()
top = tops[0]
box = top.dbbox()
print(f"views: GDS bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"{box.width():.3f} x {box.height():.3f} um against the {DIE_WIDTH} x {DIE_HEIGHT} um die")
if box.left < -0.0005 or box.bottom < -0.0005 or box.right > DIE_WIDTH + 0.0005 or box.top > DIE_HEIGHT + 0.0005:
    fail("GDS has shapes outside the die")
if abs(box.width() - DIE_WIDTH) > 0.001 or abs(box.height() - DIE_HEIGHT) > 0.001:
    fail("GDS does not span the die")

# List the layers that carry shapes
present = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if top.begin_shapes_rec(index).at_end():
        continue
    present[names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = (info.layer, info.datatype)
print(f"views: GDS {len(present)} layers with shapes: "
      + ", ".join(f"{name} {number[0]}/{number[1]}" for name, number in sorted(present.items(), key=lambda item: item[1])))
for name in REQUIRED_LAYERS:
    if name not in present:
        fail(f"GDS has no shapes on {name}")
for name in CHIP_LAYERS:
    if name in present:
        fail(f"GDS has shapes on {name}, which the integration notes leave to the chip")

# Count the macros and cells placed in the top
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
print(f"views: GDS top places {sum(placed.values())} instances of {len(placed)} cells")
for macro, count in MACROS.items():
    found = placed.get(macro, 0)
    cell = layout.cell(macro)
    empty = cell is None or cell.bbox().empty() or cell.is_empty()
    print(f"views: GDS {macro} placed {found} times, layout {'missing' if empty else 'present'}")
    if found != count or empty:
        fail(f"GDS has {found} placements of {macro} and {'no' if empty else 'its'} layout, expected {count}")

finish()

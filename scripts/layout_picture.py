# Picture of a placed database: openroad -python -exit scripts/layout_picture.py DB PNG [WIDTH [PREFIXES [NETS]]]
# Cells whose names start with one of the comma-separated PREFIXES are drawn in red on top,
# and the wires of the nets listed in the file NETS in purple over everything.
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
marked = tuple(sys.argv[4].split(",")) if len(sys.argv) > 4 and sys.argv[4] else ()
net_file = sys.argv[5] if len(sys.argv) > 5 else None

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("ec_thp")

# layer, fill colour, frame colour
styles = {
    "outline": (1, 0xffffff, 0x808080),
    "logic": (2, 0x5b8fd9, 0x5b8fd9),
    "flop": (3, 0xe0a030, 0xe0a030),
    "buffer": (4, 0x60c060, 0x60c060),
    "sram": (5, 0x707070, 0x202020),
    "blockage": (6, 0xd04040, 0xd04040),
    "pin": (7, 0x202020, 0x202020),
    "marked": (8, 0xe02020, 0xe02020),
    "wire": (9, 0x9020c0, 0x9020c0),
}
layers = {name: layout.layer(number, 0) for name, (number, _, _) in styles.items()}


def add(kind, box):
    top.shapes(layers[kind]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


add("outline", block.getDieArea())
add("outline", block.getCoreArea())
# marked cells and wires would be under a pixel, so they are widened
widen = block.getDbUnitsPerMicron() // 4
for inst in block.getInsts():
    master = inst.getMaster()
    if marked and inst.getName().startswith(marked):
        box = inst.getBBox()
        top.shapes(layers["marked"]).insert(
            kdb.Box(box.xMin() - 4 * widen, box.yMin() - 4 * widen, box.xMax() + 4 * widen, box.yMax() + 4 * widen))
    elif master.isBlock():
        add("sram", inst.getBBox())
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    elif master.isSequential():
        add("flop", inst.getBBox())
    elif master.getName().startswith(("BUF", "INV", "HB")):
        add("buffer", inst.getBBox())
    else:
        add("logic", inst.getBBox())
for blockage in block.getBlockages():
    add("blockage", blockage.getBBox())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        # pins are tiny at this scale, so each is drawn as a 1 um square
        size = block.getDbUnitsPerMicron() // 2
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        top.shapes(layers["pin"]).insert(kdb.Box(x - size, y - size, x + size, y + size))

if net_file:
    with open(net_file) as handle:
        for name in handle.read().split():
            net = block.findNet(name)
            if net is None:
                sys.exit(f"layout picture: no net {name}")
            if net.getWire() is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    box = shape.shape
                    top.shapes(layers["wire"]).insert(
                        kdb.Box(box.xMin() - widen, box.yMin() - widen, box.xMax() + widen, box.yMax() + widen))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (number, fill, frame) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if name == "outline" else (5 if name == "blockage" else 0)
    properties.transparent = name == "outline"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = block.getDieArea()
height = int(width * die.dy() / die.dx())
view.save_image(picture, width, height)

# Draws a placed or routed database as a PNG, with cells coloured by top-level unit.
# openroad -python -exit scripts/layout_picture.py <design.odb> <picture.png>

import os
import re
import sys
from collections import Counter, defaultdict

try:
    import odb
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError as error:
    sys.exit(f"layout_picture: run this under openroad -python with the KLayout module on the path ({error})")

LONG_SIDE = 860
LEGEND_WIDTH = 240
LINE_PITCH = 16
PIN_SIZE = 3
CHARACTER_WIDTH = 7
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0x637939, 0xad494a]
GREY = 0xb0b0b0


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_block(path):
    # Test the file before read_db, because read_db aborts the whole process on a missing or foreign file.
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read database {path}")
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            fail(f"{path} is not an OpenROAD database")
    chip = odb.read_db(odb.dbDatabase.create(), path).getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def unit_of(name):
    # Units are the u_ instances. Tool-made cells named after a net, such as clkbuf_0_u_calendar\/g_page or
    # clkbuf_0_u_cell_builder.g_word, belong to none.
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 and parts[0].startswith("u_") and "\\" not in parts[0] else None


def assign_units(cells):
    # Synthesis flattens the netlist, so most gates and all placement buffers lose their hierarchical
    # prefix. Such a cell takes the unit most common among the cells it shares a small signal net with.
    units = {inst.getId(): unit_of(inst.getName()) for inst in cells}
    neighbours = defaultdict(list)
    nets = {iterm.getNet() for inst in cells for iterm in inst.getITerms() if iterm.getNet()}
    for net in nets:
        if net.getSigType() != "SIGNAL" or len(net.getITerms()) > 24:
            continue
        members = [iterm.getInst().getId() for iterm in net.getITerms()]
        for member in members:
            neighbours[member] += members

    for _ in range(10):
        found = {}
        for inst_id, unit in units.items():
            if unit is None:
                votes = Counter(units.get(other) for other in neighbours[inst_id])
                votes.pop(None, None)
                if votes:
                    found[inst_id] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
    return units


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python -exit scripts/layout_picture.py <design.odb> <picture.png>")
    block = read_block(sys.argv[1])
    picture = sys.argv[2]

    # sort instances
    macros, cells, physical = [], [], []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() == "CORE":
            cells.append(inst)
        else:
            physical.append(inst)
    units = assign_units(cells)
    names = sorted({unit for unit in units.values() if unit})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(names)}

    # scale
    die = block.getDieArea()
    if die.dx() <= 0 or die.dy() <= 0:
        fail(f"{sys.argv[1]} has no die area, so it has not been floorplanned")
    margin = max(die.dx(), die.dy()) // 40
    width, height = die.dx() + 2 * margin, die.dy() + 2 * margin
    scale = min(LONG_SIDE / height, (LONG_SIDE - LEGEND_WIDTH) / width)
    image_width = round(width * scale + LEGEND_WIDTH)
    image_height = round(height * scale)
    pixel = 1 / scale

    layout = kdb.Layout()
    layout.dbu = 1 / block.getDbUnitsPerMicron()
    top = layout.create_cell(block.getName())
    styles = {}

    def layer(name, fill=GREY, frame=GREY, hollow=False):
        if name not in styles:
            styles[name] = (layout.layer(len(styles) + 1, 0), fill, frame, hollow)
        return top.shapes(styles[name][0])

    def text(string, point, halign):
        label = kdb.Text(string, kdb.Trans(point))
        label.halign = halign
        label.valign = kdb.VAlign.VAlignCenter
        return label

    def box(rect):
        return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    # cells
    for inst in physical:
        layer("physical", 0xe4e4e4, 0xe4e4e4).insert(box(inst.getBBox()))
    for inst in cells:
        unit = units[inst.getId()]
        colour = colours.get(unit, GREY)
        layer(unit or "other", colour, colour).insert(box(inst.getBBox()))

    # macros and outline
    captions = []
    for inst in macros:
        outline = box(inst.getBBox())
        layer("macros", 0xd8d8d8, 0x404040).insert(outline)
        name = inst.getName()
        if len(name) * CHARACTER_WIDTH > outline.width() * scale:
            name = "\n".join(re.split(r"(?<=[./])", name))
        captions.append(text(name, outline.center(), kdb.HAlign.HAlignCenter))
    layer("outline", 0, 0x000000, hollow=True).insert(box(die))

    # Supply pins cover the strap ends across the whole core, so only signal pins are marked.
    half = round(PIN_SIZE * pixel / 2)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            centre = box(bpin.getBBox()).center()
            layer("pins", 0xe00000, 0xe00000).insert(kdb.Box(centre, centre).enlarged(half, half))

    # legend
    left = die.xMax() + 2 * margin
    line = die.yMax()

    def legend(caption, name=None):
        nonlocal line
        if name:
            layer(name).insert(kdb.Box(left, line - round(9 * pixel), left + round(9 * pixel), line))
        captions.append(text(caption, kdb.Point(left + round(14 * pixel), line - round(5 * pixel)),
                             kdb.HAlign.HAlignLeft))
        line -= round(LINE_PITCH * pixel)

    legend(f"{block.getName()}  {die.dx() * layout.dbu:.0f} x {die.dy() * layout.dbu:.0f} um")
    line -= round(LINE_PITCH * pixel / 2)
    for unit in names:
        legend(unit, unit)
    if "other" in styles:
        legend("unassigned", "other")
    if "macros" in styles:
        legend("macro", "macros")
    if "pins" in styles:
        legend("I/O pin", "pins")
    line -= round(LINE_PITCH * pixel / 2)
    legend("Unnamed gates and buffers")
    legend("follow their neighbours.")

    # Labels go on the last layer, so that they are drawn over the macro fill.
    for caption in captions:
        layer("labels", 0, 0x000000).insert(caption)

    # render
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier()
    by_number = {layout.get_info(index).layer: (fill, frame, hollow) for index, fill, frame, hollow in styles.values()}
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        fill, frame, hollow = by_number[properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if hollow else 1
        view.set_layer_properties(entry, properties)
        entry.next()
    view.zoom_box(kdb.DBox(die.xMin() - margin, die.yMin() - margin,
                           die.xMin() - margin + image_width * pixel, die.yMax() + margin) * layout.dbu)

    os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
    view.save_image(picture, image_width, image_height)
    print(f"layout_picture: wrote {picture} ({image_width} x {image_height} px, "
          f"{len(macros)} macros, {len(cells)} cells in {len(names)} units, "
          f"{list(units.values()).count(None)} unassigned)")


main()

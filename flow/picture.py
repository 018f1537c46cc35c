import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 640
MACROS = ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SUPPLIES = {"VDD", "VSS"}

# Short forms of the macro instance names, from the innermost level that tells them apart
MACRO_NAMES = [
    (re.compile(r"u_directory\.g_way\[(\d+)\]"), "directory", "way {}"),
    (re.compile(r"u_fetch\.g_bank\[(\d+)\]"), "microcode", "bank {}"),
    (re.compile(r"u_context_store\.g_register\[(\d+)\]"), "context store", "reg {}"),
    (re.compile(r"u_context_store\.u_header"), "context store", "header"),
    (re.compile(r"u_line_buffer\.g_lane\[(\d+)\]"), "line buffers", "lane {}"),
]

PIN_GROUPS = [
    (re.compile(r"^xbar_(in|link)_"), "crossbar in", 0x2b8a3e),
    (re.compile(r"^xbar_out_"), "crossbar out", 0x7b2cbf),
    (re.compile(r"^mem_"), "memory port", 0xd9480f),
    (re.compile(r"."), "clocks, resets, ring, scan", 0x1c1c1c),
]

# Upper bounds of the density classes (%) and their fill, light to dark
DENSITY_CLASSES = [
    (30, 0xe3ecf5),
    (50, 0xbcd2e8),
    (65, 0x8fb3d9),
    (80, 0x5b8cc4),
    (101, 0x2f5f9e),
]
DENSITY_BIN = 5.4

# Signal layers of the routed picture. Every layer covers the die at this scale, so only
# the two top signal layers are drawn, over which the long buses cross the macro rows.
ROUTED_LAYERS = [
    ("M6", 0x5aa0d8),
    ("M7", 0xf26b50),
]


def read_def(def_file):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        + [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    )
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    config.net_property_name = "net"

    # Supply straps and vias on datatypes of their own, so that the routed picture leaves
    # them out. The vias of the straps would draw the straps again.
    config.special_routing_datatype = 5
    config.special_routing_suffix = ".SPECIAL"
    config.via_geometry_datatype = 7
    config.via_geometry_suffix = ".VIA"
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def macro_name(instance_name):
    for pattern, group, short in MACRO_NAMES:
        match = pattern.search(instance_name)
        if match:
            return group, short.format(*match.groups())
    return "macro", instance_name.split(".")[-2]


class Picture:
    """One layout with a layer per drawing style, shown in a view of its own."""

    def __init__(self, layout=None):
        self.layout = layout if layout is not None else db.Layout()
        if layout is None:
            self.layout.dbu = 0.001
            self.top = self.layout.create_cell("picture")
        else:
            self.top = self.layout.top_cell()
        self.styles = {}

    def layer(self, name, fill, frame=None, pattern=0, width=1, transparent=False):
        index = self.layout.layer(db.LayerInfo(name))
        self.styles[index] = (fill, frame if frame is not None else fill, pattern, width, transparent)
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, size, rotate=False, halign=db.HAlign.HAlignCenter,
             valign=db.VAlign.VAlignCenter):
        rotation = db.DTrans.R90 if rotate else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)), size, -1)
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    def key(self, shapes, swatch, string, x, y, size):
        """A legend entry: a swatch on the given layer and its text; returns the next x."""
        swatch.insert(db.DBox(x, y - size / 2, x + size, y + size / 2))
        self.text(shapes, string, x + 1.4 * size, y, size, halign=db.HAlign.HAlignLeft)
        return x + (2.8 + 0.82 * len(string)) * size

    def save(self, path, box):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("text-point-mode", "false")
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current().dup()
            style = self.styles.get(layers.current().layer_index())
            if style is None:
                properties.visible = False
            else:
                fill, frame, pattern, width, transparent = style
                properties.fill_color = fill
                properties.frame_color = frame
                properties.dither_pattern = pattern
                properties.width = width
                properties.transparent = transparent
            view.set_layer_properties(layers, properties)
            layers.next()

        height = round(WIDTH * box.height() / box.width())
        view.save_image_with_options(path, WIDTH, height, 0, 3, 0, box, False)
        print(f"wrote {path}: {WIDTH} x {height}")


def placement(layout):
    """Die, macros with their names, standard cell area per bin, pins and spare cells."""
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.dbbox()
    macros = []
    spares = []
    bins_x = int(die.width() // DENSITY_BIN) + 1
    bins_y = int(die.height() // DENSITY_BIN) + 1
    cell_area = [[0.0] * bins_y for _ in range(bins_x)]
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA") or PHYSICAL.match(cell.name):
            continue
        box = instance.dbbox()
        name = instance.property("name") or ""
        if cell.name in MACROS:
            macros.append((name, box))
            continue
        if name.startswith("spare_"):
            spares.append(box)
        center = box.center()
        cell_area[int(center.x // DENSITY_BIN)][int(center.y // DENSITY_BIN)] += box.area()

    blockage = db.Region()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name == "PLACEMENT_BLK":
            blockage.insert(top.begin_shapes_rec(layer))
    keepouts = [polygon.bbox().to_dtype(dbu) for polygon in blockage.merged().each()]

    pins = []
    for layer in layout.layer_indexes():
        if not layout.get_info(layer).name.endswith(".LABEL"):
            continue
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            if shape.text_string not in SUPPLIES:
                position = shape.dtext.position()
                pins.append((shape.text_string, position.x, position.y))

    print(f"{len(macros)} macros, {len(pins)} pins, {len(spares)} spare cells")
    return die, macros, keepouts, cell_area, pins, spares


def pin_side(die, x, y):
    distances = {"west": x - die.left, "east": die.right - x,
                 "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def floorplan(layout, path):
    die, macros, keepouts, cell_area, pins, spares = placement(layout)
    picture = Picture()
    size = 3.6

    # DENSITY
    # Cell area over the free area of each bin, so that a bin beside a macro or the
    # keep-out is not read as sparse. Bins with less than a quarter free are left blank.
    occupied = db.Region()
    for _, box in macros:
        occupied.insert(box.to_itype(layout.dbu))
    for box in keepouts:
        occupied.insert(box.to_itype(layout.dbu))
    free = db.Region(die.to_itype(layout.dbu)) - occupied
    classes = [picture.layer(f"density {bound}", color) for bound, color in DENSITY_CLASSES]
    for i, column in enumerate(cell_area):
        for j, area in enumerate(column):
            box = db.DBox(i * DENSITY_BIN, j * DENSITY_BIN,
                          (i + 1) * DENSITY_BIN, (j + 1) * DENSITY_BIN) & die
            free_area = (free & db.Region(box.to_itype(layout.dbu))).area() * layout.dbu ** 2
            if area == 0 or free_area < 0.25 * box.area():
                continue
            density = 100 * area / free_area
            for (bound, _), shapes in zip(DENSITY_CLASSES, classes):
                if density < bound:
                    shapes.insert(box)
                    break

    outline = picture.layer("die", 0xffffff, 0x404040, width=1, transparent=True)
    outline.insert(db.DPolygon(die))

    # MACROS
    macro_shapes = picture.layer("macros", 0xf5deb3, 0x7a4b00, width=1)
    names = picture.layer("names", 0x000000)
    groups = {}
    for name, box in macros:
        group, short = macro_name(name)
        macro_shapes.insert(box)
        rotate = box.height() > 1.5 * box.width()
        picture.text(names, short, box.center().x, box.center().y, size, rotate)
        groups[group] = groups.get(group, db.DBox()) + box
    for group, box in groups.items():
        if box.center().y > die.center().y:
            picture.text(names, group, box.center().x, die.top + 3.5, size + 0.4,
                         valign=db.VAlign.VAlignBottom)
        else:
            picture.text(names, group, box.center().x, die.bottom - 3.5, size + 0.4,
                         valign=db.VAlign.VAlignTop)

    # KEEP-OUT
    keepout_shapes = picture.layer("keep-out", 0xf6c6c6, 0xc01818, width=2)
    for box in keepouts:
        keepout_shapes.insert(box)
        picture.text(names, "monitor", box.center().x, box.center().y + 2.5, size)
        picture.text(names, "keep-out", box.center().x, box.center().y - 2.5, size)

    # PINS
    # One bar per port group and side, over the span of its pins, outside the die
    spans = {}
    for name, x, y in pins:
        group = next(index for index, (pattern, _, _) in enumerate(PIN_GROUPS) if pattern.search(name))
        side = pin_side(die, x, y)
        key = (group, side)
        low, high, count = spans.get(key, (1e9, -1e9, 0))
        along = y if side in ("west", "east") else x
        spans[key] = (min(low, along), max(high, along), count + 1)
    bar = 2.2
    for (group, side), (low, high, count) in sorted(spans.items()):
        _, label, color = PIN_GROUPS[group]
        shapes = picture.layer(f"pins {label}", color)
        text = f"{label} ({count})"
        if side == "west":
            shapes.insert(db.DBox(die.left - bar, low, die.left, high))
            picture.text(shapes, text, die.left - bar - 2.8, (low + high) / 2, size, True)
        elif side == "east":
            shapes.insert(db.DBox(die.right, low, die.right + bar, high))
            picture.text(shapes, text, die.right + bar + 2.8, (low + high) / 2, size, True)
        elif side == "north":
            shapes.insert(db.DBox(low, die.top, high, die.top + bar))
            picture.text(shapes, text, (low + high) / 2, die.top + 10, size, valign=db.VAlign.VAlignBottom)
        else:
            shapes.insert(db.DBox(low, die.bottom - bar, high, die.bottom))
            picture.text(shapes, text, (low + high) / 2, die.bottom - 10, size, valign=db.VAlign.VAlignTop)

    # SPARE CELLS
    # A cell is a fraction of a pixel wide, so each cluster is drawn at least 2.4 um across
    spare_shapes = picture.layer("spare cells", 0xff00c8, 0x800064, width=1)
    clusters = db.Region([box.enlarged(1, 1).to_itype(layout.dbu) for box in spares]).merged()
    for cluster in clusters.each():
        box = cluster.bbox().to_dtype(layout.dbu)
        spare_shapes.insert(box.enlarged(max(0, (2.4 - box.width()) / 2),
                                         max(0, (2.4 - box.height()) / 2)))

    # LEGEND
    legend = picture.layer("legend", 0x000000)
    x = picture.key(legend, keepout_shapes, "keep-out", die.left, die.bottom - 13, size)
    spare_label = f"{len(spares)} spare cells in {clusters.count()} clusters" if spares else "no spare cells"
    picture.key(legend, spare_shapes, spare_label, x, die.bottom - 13, size)
    y = die.bottom - 21
    picture.text(legend, "placed-cell density", die.left, y, size, halign=db.HAlign.HAlignLeft)
    x = die.left + 0.82 * size * 21
    low = 0
    for (bound, _), shapes in zip(DENSITY_CLASSES, classes):
        label = f"{low}-{bound}%" if bound <= 100 else f"over {low}%"
        x = picture.key(legend, shapes, label, x, y, size)
        low = bound

    picture.save(path, db.DBox(die.left - 12, die.bottom - 25, die.right + 12, die.top + 17))


def routed(layout, path):
    die, macros, keepouts, _, _, _ = placement(layout)
    picture = Picture(layout)
    size = 3.6

    # The supply straps stay out, on their own datatype
    for name, color in ROUTED_LAYERS:
        picture.styles[layout.find_layer(db.LayerInfo(name))] = (color, color, 1, 1, False)

    outline = picture.layer("die", 0xffffff, 0x404040, pattern=1)
    outline.insert(db.DPolygon(die))
    macro_shapes = picture.layer("macros", 0xffffff, 0x000000, pattern=1, width=2)
    for _, box in macros:
        macro_shapes.insert(box)
    keepout_shapes = picture.layer("keep-out", 0xffffff, 0xa00000, pattern=1, width=2)
    for box in keepouts:
        keepout_shapes.insert(box)

    legend = picture.layer("legend", 0x000000)
    y = die.bottom - 5
    x = die.left
    for name, color in ROUTED_LAYERS:
        swatch = layout.top_cell().shapes(layout.find_layer(db.LayerInfo(name)))
        x = picture.key(legend, swatch, f"{name} signal wiring", x, y, size)
    x = picture.key(legend, macro_shapes, "macros", x, y, size)
    picture.key(legend, keepout_shapes, "monitor keep-out", x, y, size)

    picture.save(path, db.DBox(die.left - 2, die.bottom - 9, die.right + 2, die.top + 2))


# An ECO's wiring: the nets that it routed, by layer, and the spare cells that it took
ECO_LAYERS = [
    ("M1", 0x9a9a9a),
    ("M2", 0x3c78d8),
    ("M3", 0x2ca25f),
    ("M4", 0xe69138),
]


def eco(layout, path, net_names, cell_names):
    die, macros, keepouts, _, _, _ = placement(layout)
    picture = Picture()
    size = 2.0
    dbu = layout.dbu

    wires = []
    for name, color in ECO_LAYERS:
        shapes = picture.layer(f"{name} of the ECO", color, width=2)
        wires.append((name, shapes))
        for datatype in (0, 7):
            index = layout.find_layer(db.LayerInfo(name + ("" if datatype == 0 else ".VIA")))
            if index is None:
                continue
            iterator = layout.top_cell().begin_shapes_rec(index)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.property("net") in net_names and shape.dpolygon is not None:
                    shapes.insert(shape.dpolygon.transformed(iterator.dtrans()))
                iterator.next()

    cells = picture.layer("spare cells taken", 0xff00c8, 0x800064, width=2)
    for instance in layout.top_cell().each_inst():
        if instance.property("name") in cell_names:
            cells.insert(instance.dbbox())
    macro_shapes = picture.layer("macros", 0xffffff, 0x000000, pattern=1, width=2)
    for _, box in macros:
        macro_shapes.insert(box)

    region = db.DBox()
    for shapes in [shapes for _, shapes in wires] + [cells]:
        for shape in shapes.each():
            region += shape.dbbox()
    box = region.enlarged(8, 8) & db.DBox(die.left, die.bottom, die.right, die.top)

    legend = picture.layer("legend", 0x000000)
    y = box.bottom - 3
    x = box.left
    for name, shapes in wires:
        x = picture.key(legend, shapes, name, x, y, size)
    picture.key(legend, cells, "spare cells taken", x, y, size)
    print(f"{len(net_names)} nets, {len(cell_names)} cells of the ECO")
    picture.save(path, db.DBox(box.left - 1, box.bottom - 6, box.right + 1, box.top + 1))


def main():
    def_file, report_dir = sys.argv[1], sys.argv[2]
    layout = read_def(def_file)
    floorplan(layout, os.path.join(report_dir, "floorplan.png"))
    routed(layout, os.path.join(report_dir, "routed.png"))
    if len(sys.argv) > 4:
        with open(sys.argv[3]) as file:
            net_names = {line.split()[0] for line in file if line.strip()}
        with open(sys.argv[4]) as file:
            cell_names = {line.split()[0] for line in file if line.strip()}
        # The routed picture's view has taken the layout, so it is read again.
        eco(read_def(def_file), os.path.join(report_dir, "eco.png"), net_names, cell_names)


if __name__ == "__main__":
    main()

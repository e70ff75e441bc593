"""Layout picture of a placed or routed level from the shape list that image.tcl writes."""

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH = 900
TEXT_PIXELS = 16
CHARACTER_PIXELS = 11

UNIT_COLOURS = ["#4e79a7", "#f28e2b", "#59a14f", "#76b7b2", "#edc948", "#b07aa1",
                "#ff9da7", "#9c755f", "#bcbd22", "#9ecae9", "#a1d99b", "#fdd0a2"]
SPECIAL = [("clock tree", "#111111"), ("hold buffers", "#e6007e"), ("port buffers", "#e41a1c"),
           ("scan enable tree", "#6a3d9a"), ("other logic", "#b8b8b8")]
BACKGROUND = "#ffffff"
ROUTING = "#e2e2e2"
STRAPS = "#8fd0d8"
PARTITION_FILL = "#edf2f7"
MACRO_FILL = "#f6efdc"
OUTLINE = "#1d2b3a"
BLOCKAGE = "#8c8c8c"


def special_class(name):
    if re.match(r"(input|output)\d+$|port_buffer", name):
        return "port buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"clkbuf|clkload|delaybuf|clkinv|cts_", name):
        return "clock tree"
    if name.startswith("scan_enable_"):
        return "scan enable tree"
    return None


def unit_of(name):
    """First level of a hierarchical name, with copies of one unit merged."""
    match = re.match(r"((?:\\.|[^./\\])+)[./]", name)
    if not match:
        return None
    first = match.group(1).replace("\\", "")
    merged = re.sub(r"(\[\d+\]|\d+)$", "", first)
    if merged != first:
        return merged + ("[*]" if first.endswith("]") else "*")
    return first


def read_shapes(path):
    design = {"insts": {}, "nets": [], "blocks": [], "wires": [], "straps": [], "regions": [], "blockages": []}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        tag = fields[0]
        if tag == "design":
            design["name"], design["dbu"] = fields[1], int(fields[2])
        elif tag in ("die", "core"):
            design[tag] = db.Box(*map(int, fields[1:5]))
        elif tag == "inst":
            design["insts"][int(fields[1])] = (fields[2], db.Box(*map(int, fields[3:7])))
        elif tag == "net":
            design["nets"].append([int(field) for field in fields[1:]])
        elif tag == "block":
            design["blocks"].append((fields[1], fields[2], fields[3] == "partition", db.Box(*map(int, fields[4:8]))))
        elif tag in ("wire", "strap"):
            design[tag + "s"].append(db.Box(*map(int, fields[2:6])))
        elif tag == "region":
            design["regions"].append((fields[1], db.Box(*map(int, fields[2:6]))))
        elif tag == "blockage":
            design["blockages"].append((fields[1] == "soft", db.Box(*map(int, fields[2:6]))))
        else:
            raise ValueError(f"{path}: unknown line {line.strip()}")
    for key in ("name", "die", "core"):
        if key not in design:
            raise ValueError(f"{path}: no {key} line")
    return design


def classify(design):
    """Class of every instance. Unnamed logic takes the unit that most of its neighbours have."""
    classes = {}
    for index, (name, _) in design["insts"].items():
        classes[index] = special_class(name) or unit_of(name)

    neighbours = defaultdict(list)
    for net in design["nets"]:
        for index in net:
            neighbours[index].extend(other for other in net if other != index)
    specials = {name for name, _ in SPECIAL}
    for _ in range(40):
        found = {}
        for index, label in classes.items():
            if label is not None:
                continue
            votes = Counter(classes[other] for other in neighbours[index]
                            if classes.get(other) is not None and classes[other] not in specials)
            if votes:
                found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        classes.update(found)
    return {index: label or "other logic" for index, label in classes.items()}


def colours(classes):
    """Legend entries in order. Units beyond the palette are drawn as other logic."""
    specials = dict(SPECIAL)
    counts = Counter(label for label in classes.values() if label not in specials)
    units = [unit for unit, _ in counts.most_common(len(UNIT_COLOURS))]
    entries = [(unit, UNIT_COLOURS[position]) for position, unit in enumerate(sorted(units))]
    used = set(classes.values())
    entries += [(label, colour) for label, colour in SPECIAL if label in used or
                (label == "other logic" and len(counts) > len(units))]
    kept = {label for label, _ in entries}
    remap = {label: (label if label in kept else "other logic") for label in used}
    return entries, remap


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, pattern=0, width=1, style=0, outline_only=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, pattern, width, style, outline_only))
        return index

    def label(self, layer, text, x, y, anchor="centre"):
        label = db.Text(text, db.Trans(db.Vector(round(x), round(y))))
        label.halign = db.HAlign.HAlignCenter if anchor == "centre" else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def save(self, path, view_box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("apply-text-trans", "false")
        view.set_config("text-color", OUTLINE)
        view.set_config("cell-box-visible", "false")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
        for layer, fill, frame, pattern, line_width, style, outline_only in self.layers:
            props = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            props.source = f"{info.layer}/{info.datatype}@{index + 1}"
            props.fill_color = int(fill[1:], 16)
            props.frame_color = int(frame[1:], 16)
            props.dither_pattern = 1 if outline_only else pattern
            props.width = line_width
            props.line_style = style
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        view.zoom_box(view_box)
        # Drawn at twice the size with the font and lines of three times, so
        # the labels come out half as big again as the screen font.
        view.save_image_with_options(path, width, height, 0, 2, 1 / 3, view_box, False)


def main(shapes, png):
    design = read_shapes(shapes)
    classes = classify(design)
    entries, remap = colours(classes)
    die = design["die"]
    dbu = design["dbu"]

    # Legend beside a tall level, below a wide one
    beside = die.height() > 0.8 * die.width()
    legend_pixels = 270 if beside else 0
    margin_pixels = 10
    pixel = die.width() / (WIDTH - legend_pixels - 2 * margin_pixels)
    text = TEXT_PIXELS * pixel
    straps_found = bool(design["straps"])
    outlines = []
    if any(partition for _, _, partition, _ in design["blocks"]):
        outlines.append("partition")
    if any(not partition for _, _, partition, _ in design["blocks"]):
        outlines.append("macro")
    if any(soft for soft, _ in design["blockages"]):
        outlines.append("soft blockage")
    if any(not soft for soft, _ in design["blockages"]):
        outlines.append("placement blockage")
    if design["regions"]:
        outlines.append("region")
    rows = len(entries) + len(outlines) + (1 if straps_found else 0) + (1 if design["wires"] else 0)
    row = 1.4 * text
    if beside:
        columns = 1
        legend_box = db.Box(round(die.right + 2 * margin_pixels * pixel), die.top - round(rows * row),
                            round(die.right + legend_pixels * pixel), die.top)
    else:
        longest = max(len(label) for label in [label for label, _ in entries] + outlines + ["supply straps M7-M9"])
        columns = max(1, int((WIDTH - 2 * margin_pixels) // (longest * CHARACTER_PIXELS + 3 * TEXT_PIXELS)))
        lines = -(-rows // columns)
        legend_box = db.Box(die.left, round(die.bottom - margin_pixels * pixel - lines * row),
                            die.right, round(die.bottom - margin_pixels * pixel))
    picture = Picture(dbu)

    # Layers, bottom first
    partition_layer = picture.layer(PARTITION_FILL)
    routing_layer = picture.layer(ROUTING)
    strap_layer = picture.layer(STRAPS)
    soft_layer = picture.layer(BLOCKAGE, BLOCKAGE, pattern=5, width=1)
    blockage_layer = picture.layer(BLOCKAGE, BLOCKAGE, pattern=4, width=1)
    cell_layers = {label: picture.layer(colour) for label, colour in entries}
    macro_layer = picture.layer(MACRO_FILL, OUTLINE, width=1)
    region_layer = picture.layer(BLOCKAGE, BLOCKAGE, width=1, style=2, outline_only=True)
    core_layer = picture.layer("#9a9a9a", width=1, outline_only=True)
    die_layer = picture.layer(OUTLINE, width=1, outline_only=True)
    partition_edge = picture.layer(OUTLINE, width=2, outline_only=True)
    text_layer = picture.layer(OUTLINE)
    swatch_layer = picture.layer(OUTLINE, width=1, outline_only=True)

    # Die, core and blocks
    picture.top.shapes(die_layer).insert(die)
    picture.top.shapes(core_layer).insert(design["core"])
    for name, master, partition, box in design["blocks"]:
        if partition:
            picture.top.shapes(partition_layer).insert(box)
            picture.top.shapes(partition_edge).insert(box)
            picture.label(text_layer, name, box.center().x, box.center().y)
        else:
            picture.top.shapes(macro_layer).insert(box)
            unit = re.split(r"[./]", name.replace("\\", ""))[0]
            y = box.top - text if box.height() > 2 * box.width() else box.center().y
            picture.label(text_layer, unit, box.center().x, y)

    # Routing, cells, straps
    for box in design["wires"]:
        picture.top.shapes(routing_layer).insert(box)
    for index, (_, box) in design["insts"].items():
        picture.top.shapes(cell_layers[remap[classes[index]]]).insert(box)
    for box in design["straps"]:
        # A strap is drawn as its centre line, one pixel wide at any scale
        centre = box.center()
        if box.width() >= box.height():
            picture.top.shapes(strap_layer).insert(db.Box(box.left, centre.y, box.right, centre.y + 1))
        else:
            picture.top.shapes(strap_layer).insert(db.Box(centre.x, box.bottom, centre.x + 1, box.top))
    for soft, box in design["blockages"]:
        picture.top.shapes(soft_layer if soft else blockage_layer).insert(box)
    for name, box in design["regions"]:
        picture.top.shapes(region_layer).insert(box)
        picture.label(text_layer, name, box.left + text / 2, box.center().y, anchor="left")

    # Legend
    items = [(label, cell_layers[label]) for label, _ in entries]
    items += [(label, {"partition": partition_layer, "macro": macro_layer, "soft blockage": soft_layer,
                       "placement blockage": blockage_layer, "region": region_layer}[label]) for label in outlines]
    if straps_found:
        items.append(("supply straps M7-M9", strap_layer))
    if design["wires"]:
        items.append(("signal routing", routing_layer))
    lines = -(-len(items) // columns)
    column_width = legend_box.width() / columns
    swatch = round(text)
    for position, (label, layer) in enumerate(items):
        column, line = divmod(position, lines)
        x = round(legend_box.left + column * column_width)
        y = round(legend_box.top - (line + 0.5) * row)
        square = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
        if layer == strap_layer:
            picture.top.shapes(layer).insert(db.Box(x, y, x + swatch, y + 1))
        else:
            picture.top.shapes(layer).insert(square)
            picture.top.shapes(swatch_layer).insert(square)
        picture.label(text_layer, label, x + 1.6 * swatch, y, anchor="left")

    margin = round(margin_pixels * pixel)
    view_box = die.dup()
    view_box += legend_box
    view_box = view_box.enlarged(margin, margin)
    width = round(view_box.width() / pixel)
    height = round(view_box.height() / pixel)
    scale = 1.0 / dbu
    picture.save(png, db.DBox(view_box.left * scale, view_box.bottom * scale,
                              view_box.right * scale, view_box.top * scale), width, height)
    summary = Counter(remap[label] for label in classes.values())
    print(f"{png}: {width} x {height} px, " + ", ".join(f"{label} {count}" for label, count in sorted(summary.items())))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py SHAPES PNG")
    main(*sys.argv[1:])

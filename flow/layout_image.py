# ============================================================================
# layout_image.py : block picture from a rectangle list
# ============================================================================

# The rectangle list is written by the placement stage, one shape a line:
# kind group x0 y0 x1 y1 (um). Cells are coloured by their top-level unit.

import sys

import klayout.db as db
import klayout.lay as lay

FIXED_STYLES = {
    "outline": (0xffffff, 0x000000, 1),
    "core":    (0xf4f4f4, 0xa0a0a0, 0),
    "tap":     (0xc8c8c8, 0xc8c8c8, 0),
    "macro":   (0xe0a040, 0x805000, 0),
    "keepout": (0xd04040, 0xd04040, 5),
    "mesh":    (0x60a060, 0x60a060, 1),
    "pin":     (0xc00000, 0xc00000, 0),
}

UNIT_COLOURS = [
    0x1f77b4, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
    0xbcbd22, 0xff7f0e, 0x393b79, 0x637939, 0x843c39, 0x7b4173,
]
OTHER_COLOUR = 0x9c9c9c


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py RECTANGLES PNG")
    rectangles_file, png_file = sys.argv[1:3]

    shapes = []
    unit_cells = {}
    with open(rectangles_file) as rectangles:
        for line in rectangles:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"layout_image.py: bad line in {rectangles_file}: {line.strip()}")
            kind, group = fields[:2]
            box = [float(value) for value in fields[2:]]
            shapes.append((kind, group, box))
            if kind == "cell":
                unit_cells[group] = unit_cells.get(group, 0) + 1

    # Cells without a unit in their name (most logic gates) stay grey, and
    # the largest units get their own colour
    named = [unit for unit in unit_cells if unit != "top"]
    units = sorted(named, key=lambda unit: -unit_cells[unit])[:len(UNIT_COLOURS)]
    styles = dict(FIXED_STYLES)
    for unit, colour in zip(units, UNIT_COLOURS):
        styles["cell:" + unit] = (colour, colour, 0)
    styles["cell:*"] = (OTHER_COLOUR, OTHER_COLOUR, 0)
    order = ["outline", "core", "cell:*"] + ["cell:" + unit for unit in units] + \
        ["tap", "macro", "keepout", "mesh", "pin"]

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("picture")
    layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(order)}

    for kind, group, box in shapes:
        if kind == "pin":
            # Pins are drawn 1 um wide, so that they show at block scale
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            box = [x - 0.5, y - 0.5, x + 0.5, y + 0.5]
        name = kind
        if kind == "cell":
            name = "cell:" + group if group in units else "cell:*"
        if name not in layers:
            sys.exit(f"layout_image.py: unknown kind {kind}")
        canvas.shapes(layers[name]).insert(db.DBox(*box))

    # Legend to the right of the die
    die = canvas.dbbox()
    step = die.height() / 30.0
    x = die.right + step
    for row, name in enumerate(order[2:]):
        y = die.top - (row + 1) * step
        canvas.shapes(layers[name]).insert(db.DBox(x, y, x + 0.6 * step, y + 0.6 * step))
        label = name.split(":", 1)[-1] if name != "cell:*" else "unnamed logic"
        canvas.shapes(layers["outline"]).insert(
            db.DText(label, db.DTrans(x + step, y + 0.1 * step)))
        print(f"layout_image.py: {label:24s} {unit_cells.get(name[5:], '') if name.startswith('cell:') else ''}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(0.5 * step))
    view.show_layout(picture, False)
    for index, name in enumerate(order):
        fill, frame, dither = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    view.zoom_box(db.DBox(die.left, die.bottom, die.right + 0.32 * die.width(), die.top))
    view.save_image_with_options(png_file, 1800, 900, 0, 0, 0, db.DBox(), False)
    print(f"layout_image.py: wrote {png_file}")


if __name__ == "__main__":
    main()

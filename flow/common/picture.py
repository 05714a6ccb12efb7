import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f]
WIDTH = 800


def read_dump(path):
    items = {"macro": [], "cell": [], "pin": []}
    frame = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] in ("die", "core"):
                frame[words[0]] = db.Box(*map(int, words[1:5]))
            elif words[0] in items:
                items[words[0]].append((db.Box(*map(int, words[1:5])), words[5:]))
            elif words[0] == "dbu":
                frame["dbu"] = float(words[1])
    return frame, items


def main(dump, picture, title):
    frame, items = read_dump(dump)
    layout = db.Layout()
    layout.dbu = 1.0 / frame["dbu"]
    top = layout.create_cell(title)

    # LAYERS
    # Spare cells come last, in black, each drawn 1.5 um larger than it is so
    # that a group shows at the picture's scale.
    units = sorted({words[0] for _, words in items["cell"]}, key=lambda unit: (unit == "spares", unit == "top", unit))
    layers = {"die": layout.layer(1, 0, "die"), "core": layout.layer(2, 0, "core"),
              "macro": layout.layer(3, 0, "macro"), "pin": layout.layer(4, 0, "pin"),
              "legend": layout.layer(5, 0, "legend")}
    for index, unit in enumerate(units):
        layers[unit] = layout.layer(10 + index, 0, unit)

    # SHAPES
    top.shapes(layers["die"]).insert(frame["die"])
    top.shapes(layers["core"]).insert(frame["core"])
    for box, words in items["macro"]:
        top.shapes(layers["macro"]).insert(box)
        if len(words) > 1:
            top.shapes(layers["legend"]).insert(db.Text(words[1], db.Trans(box.center())))
    for box, words in items["cell"]:
        if words[0] == "spares":
            box = box.enlarged(int(1.5 * frame["dbu"]))
        top.shapes(layers[words[0]]).insert(box)
    for box, _ in items["pin"]:
        top.shapes(layers["pin"]).insert(box.enlarged(int(0.4 * frame["dbu"])))

    # LEGEND
    die = frame["die"]
    step = min(die.height(), die.width()) // 24
    for index, unit in enumerate(units):
        y = die.top - (index + 2) * step
        swatch = db.Box(die.right + step // 2, y, die.right + step, y + step // 2)
        top.shapes(layers[unit]).insert(swatch)
        top.shapes(layers["legend"]).insert(db.Text(unit, db.Trans(die.right + step * 6 // 5, y)))
    legend_width = step * (2 + max(len(unit) for unit in units) * 2 // 3)

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "%g" % (die.height() * layout.dbu / 40))
    view.set_config("grid-visible", "false")
    styles = {"die": (0x000000, 1, False), "core": (0x888888, 1, False), "macro": (0x404040, 2, True),
              "pin": (0xd00000, 1, True), "legend": (0x000000, 1, False)}
    for index, unit in enumerate(units):
        styles[unit] = (0x000000 if unit == "spares" else PALETTE[index % len(PALETTE)], 0, True)
    for name, (color, width, filled) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layers[name]).layer
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die.left * layout.dbu - 2, die.bottom * layout.dbu - 2,
                          (die.right + legend_width) * layout.dbu, die.top * layout.dbu + 2))
    aspect = (die.height() + 4 / layout.dbu) / (die.width() + legend_width)
    view.save_image(picture, WIDTH, max(200, int(WIDTH * aspect)))


if __name__ == "__main__":
    main(*sys.argv[1:4])

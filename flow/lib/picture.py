#!/usr/bin/env python3
"""Draw a layout picture from the geometry that picture.tcl dumps."""

import argparse
import colorsys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # read the shapes by group
    groups = {}
    with open(args.boxes) as stream:
        for line in stream:
            group, *numbers = line.split()
            groups.setdefault(group, []).append([float(value) for value in numbers])

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    order = ["die"] + sorted(name for name in groups if name.startswith("cell:")) \
        + sorted(name for name in groups if name.startswith("macro:")) \
        + sorted(name for name in groups if name.startswith("strap:")) + ["spare", "pin", "clock"]
    layers = {}
    for index, name in enumerate(name for name in order if name in groups):
        layers[name] = layout.layer(index + 1, 0, name)
        for x0, y0, x1, y1 in groups[name]:
            top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))
    print(f"picture: {sum(len(shapes) for shapes in groups.values())} shapes in {len(layers)} groups")

    # label macros and units at their centres
    labels = layout.layer(1000, 0, "labels")
    size = top.dbbox().width() / 60
    for name, shapes in groups.items():
        if not (name.startswith("macro:") or name.startswith("cell:")) or len(shapes) < 20 and name.startswith("cell:"):
            continue
        x = sum((box[0] + box[2]) / 2 for box in shapes) / len(shapes)
        y = sum((box[1] + box[3]) / 2 for box in shapes) / len(shapes)
        text = name.split(":", 1)[1].replace("/u_macro", "")
        top.shapes(labels).insert(db.DText(text, db.DTrans(x, y)))
    layers["labels"] = labels

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "%g" % (top.dbbox().width() / 80))
    view.set_config("text-font", "1")
    index = view.show_layout(layout, False)
    view.max_hier()

    # colour each group
    units = [name for name in layers if name.startswith("cell:")]
    for name, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        props.name = name.split(":")[-1]
        if name.startswith("cell:"):
            hue = units.index(name) / max(1, len(units))
            red, green, blue = colorsys.hsv_to_rgb(hue, 0.75, 0.9)
            color = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
            props.dither_pattern = 0
        elif name.startswith("macro:"):
            color = 0x808080
            props.dither_pattern = 5
        elif name.startswith("strap:"):
            color = 0xc04000 if "TopMetal" in name else 0x4060c0
            props.dither_pattern = 1
        elif name == "spare":
            color = 0xff00ff
            props.dither_pattern = 0
        elif name == "clock":
            color = 0x000000
            props.dither_pattern = 0
        elif name == "labels":
            color = 0x000000
            props.dither_pattern = 1
        elif name == "pin":
            color = 0x000000
            props.dither_pattern = 0
        else:
            color = 0x000000
            props.dither_pattern = 1
        props.fill_color = color
        props.frame_color = color
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    height = int(args.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(args.png, args.width, height)
    print(f"picture: wrote {args.png}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py  Layout picture of a placed level from its boxes
# ----------------------------------------------------------------------------
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# kind: layer, fill, frame, KLayout dither pattern
STYLE = {
    "outline":     (1, 0xffffff, 0x000000, 1),
    "soft":        (2, 0xf0c000, 0xc09000, 9),
    "obstruction": (3, 0xff6060, 0xd00000, 5),
    "keepout":     (4, 0xff9090, 0xd04040, 9),
    "macro":       (5, 0xa8c8f0, 0x2050a0, 0),
    "cell":        (6, 0x303030, 0x303030, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, *_) in STYLE.items()}

    outline = None
    with open(args.shapes) as handle:
        for line in handle:
            kind, *values = line.split()
            if kind not in layers:
                sys.exit(f"picture.py: unknown kind {kind} in {args.shapes}")
            box = db.DBox(*map(float, values))
            top.shapes(layers[kind]).insert(box)
            if kind == "outline":
                outline = box
    if outline is None:
        sys.exit(f"picture.py: no outline in {args.shapes}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, fill, frame, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 2 if kind == "outline" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = outline.width() / 100
    target = outline.enlarged(margin, margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, target, False)


if __name__ == "__main__":
    main()

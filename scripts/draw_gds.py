#!/usr/bin/env python3
"""Render a GDS to a PNG with a layer-properties file: the routed layout as the foundry stream shows it."""
import argparse

import klayout.lay as lay

# One colour a routing layer, so the directions and the upper levels read apart.
COLOURS = {"M1": 0x808080, "M2": 0x4060ff, "M3": 0x30c060, "M4": 0xffa030, "M5": 0xff4040, "M6": 0xc060ff,
           "M7": 0xffff40, "M8": 0x60e0e0, "M9": 0xffffff}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--show", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"],
                        help="layers whose drawing shapes are shown; all others are hidden")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    shown = set(args.show)
    layers = view.begin_layers()
    while not layers.at_end():
        # A layer's name reads "LAYER / DATATYPE NAME PURPOSE".
        props = layers.current().dup()
        words = props.name.split()
        props.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
        if props.visible:
            colour = COLOURS.get(words[3], 0xffffff)
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 1
        view.set_layer_properties(layers, props)
        layers.next()
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height}")


if __name__ == "__main__":
    main()

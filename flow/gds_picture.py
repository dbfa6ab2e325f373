#!/usr/bin/env python3
# =============================================================================
# gds_picture.py : routed layout picture from a GDS
# =============================================================================

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--layers", default="", help="comma-separated layer/datatype pairs to show, all if empty")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()

    # Layers shown, the rest hidden
    if args.layers:
        wanted = {tuple(int(part) for part in item.split("/")) for item in args.layers.split(",")}
        layer = view.begin_layers()
        while not layer.at_end():
            node = layer.current()
            node.visible = (node.source_layer, node.source_datatype) in wanted
            layer.next()

    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png} {args.width} x {height}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py    Picture of a routed GDS in a few colours
# ----------------------------------------------------------------------------
"""Usage: layout_picture.py --gds GDS --layers LYP --width PIXELS --out PNG

Runs with a Python that has the klayout module. The layout is drawn with
the layer properties given, then reduced to the colours of the layers
drawn, so that the PNG stays small.
"""

import argparse
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


# Layers drawn, as GDS layer and datatype, bottom up
DRAWN = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (189, 4)]


def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_palette_png(path, width, height, rows, palette):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(png_chunk(b"IHDR", header))
        out.write(png_chunk(b"PLTE", b"".join(struct.pack("BBB", *colour) for colour in palette)))
        out.write(png_chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(png_chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Only the metals, the macro outlines and the cell outlines are shown
    for node in view.each_layer():
        source = node.source_layer, node.source_datatype
        node.visible = source in DRAWN
        if source == (189, 4):
            node.dither_pattern = 1

    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    image = view.get_pixels_with_options(args.width, height, 0, 1, 0.0, box)

    # Every pixel takes the nearest colour of a small palette
    palette = [(255, 255, 255)]
    for node in view.each_layer():
        if node.visible and node.source_datatype >= 0:
            colour = node.fill_color & 0xFFFFFF
            rgb = ((colour >> 16) & 255, (colour >> 8) & 255, colour & 255)
            if rgb not in palette:
                palette.append(rgb)
    palette = palette[:16]
    cache = {}
    rows = []
    for y in range(height):
        row = []
        for x in range(args.width):
            pixel = image.pixel(x, y) & 0xFFFFFF
            index = cache.get(pixel)
            if index is None:
                rgb = ((pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255)
                index = min(range(len(palette)),
                            key=lambda at: sum((a - b) ** 2 for a, b in zip(rgb, palette[at])))
                cache[pixel] = index
            row.append(index)
        rows.append(row)

    write_palette_png(args.out, args.width, height, rows, palette)
    print(f"layout_picture: {args.out}, {args.width} x {height} pixels, {len(palette)} colours")
    return 0


if __name__ == "__main__":
    sys.exit(main())

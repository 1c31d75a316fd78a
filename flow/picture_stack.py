"""One picture from several: the first across the top, the others in a row beneath it."""

import argparse
import struct

import klayout.lay as lay

GAP_COLOR = 0xFF505050


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--gap", type=int, default=6, help="pixels between the pictures")
    parser.add_argument("top")
    parser.add_argument("row", nargs="+")
    args = parser.parse_args()

    top = lay.PixelBuffer.read_png(args.top)
    row = [lay.PixelBuffer.read_png(name) for name in args.row]
    width = max(top.width(), sum(picture.width() for picture in row) + args.gap * (len(row) - 1))
    height = top.height() + args.gap + max(picture.height() for picture in row)

    # to_bytes gives an 8-byte header with the size, then ARGB32 pixels row by row.
    canvas = bytearray(struct.pack("<I", GAP_COLOR) * (width * height))

    def paste(picture, left, upper):
        pixels = picture.to_bytes()[8:]
        line = picture.width() * 4
        for y in range(picture.height()):
            start = ((upper + y) * width + left) * 4
            canvas[start:start + line] = pixels[y * line:(y + 1) * line]

    paste(top, 0, 0)
    left = 0
    for picture in row:
        paste(picture, left, top.height() + args.gap)
        left += picture.width() + args.gap

    result = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + bytes(canvas))
    result.write_png(args.output)


if __name__ == "__main__":
    main()

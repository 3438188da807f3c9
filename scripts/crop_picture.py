#!/usr/bin/env python3
# ==============================================================================
# crop_picture.py
# Crops white rows off a layout picture
# ==============================================================================
#
# Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/crop_picture.py IN.png OUT.png

import sys

import klayout.lay as lay

MARGIN = 10


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: crop_picture.py IN.png OUT.png")
    picture = lay.PixelBuffer.read_png(sys.argv[1])
    width, height = picture.width(), picture.height()
    background = picture.pixel(0, 0)

    # Rows with any drawn pixel, sampled every fourth column
    drawn = [y for y in range(height) if any(picture.pixel(x, y) != background for x in range(0, width, 4))]
    if not drawn:
        sys.exit(f"crop_picture: {sys.argv[1]} is blank")
    top = max(drawn[0] - MARGIN, 0)
    bottom = min(drawn[-1] + MARGIN, height - 1)

    cropped = lay.PixelBuffer(width, bottom - top + 1)
    for y in range(top, bottom + 1):
        for x in range(width):
            cropped.set_pixel(x, y - top, picture.pixel(x, y))
    cropped.write_png(sys.argv[2])
    print(f"crop_picture: {sys.argv[2]} {width} x {bottom - top + 1}")


if __name__ == "__main__":
    main()

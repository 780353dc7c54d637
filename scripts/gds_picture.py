#!/usr/bin/env python3
"""Picture of a level's final GDS, all levels of hierarchy shown, for runs/pictures.

Usage: gds_picture.py LAYOUT.gds PICTURE.png [WIDTH HEIGHT]
Needs the klayout Python module. The layout tool's own picture command
wrote no image without a display here, so the GDS is drawn instead.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (1400, 1100)
    view = lay.LayoutView()
    view.load_layout(sys.argv[1], 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], width, height)


if __name__ == "__main__":
    main()

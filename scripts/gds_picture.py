"""Renders a GDS with KLayout's default layer colours, all levels of the
hierarchy shown: the README's picture of the final top.

usage: $PYTHON_EXE scripts/gds_picture.py GDS PNG WIDTH HEIGHT
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gds, out, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, width, height)
    print(f"wrote {out} from {gds}")


if __name__ == "__main__":
    main()

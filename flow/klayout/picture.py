"""Renders a layout to a PNG picture for the records (runs/*.png).

Usage: python picture.py LAYOUT.gds OUT.png [WIDTH]
The picture shows the layers from the GDS up to M7 and its vias (GDS layers below 80), zoomed to the top
cell's extent: the M8 and M9 straps of the power grid would cover the rest.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: picture.py LAYOUT.gds OUT.png [WIDTH]")
    gds, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1400
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if node.source_layer >= 80:
            node.visible = False
        layers.next()
    view.zoom_fit()
    cell = view.cellview(0).layout().top_cell()
    box = cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(out, width, height)


if __name__ == "__main__":
    main()

# =============================================================================
# patch_picture.py: close-up picture of a metal-only fix
# =============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout import read_lefs
from metal_eco import WIDTHS, Def, EcoError, Element, split_net, via_layers

# Layer number, fill colour and frame colour of each kind of shape
KINDS = {
    "cell":    (1, 0x303030, 0x606060),
    "spare":   (2, 0x505000, 0xc0c000),
    "kept":    (3, 0x2050c0, 0x4080ff),
    "removed": (4, 0x000000, 0xff3030),
    "added":   (5, 0x20a020, 0x40ff40),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--final", required=True, help="DEF after the fix")
    parser.add_argument("--changed", required=True, help="list of the nets that the fix changed")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = Def(args.start)
    final = Def(args.final)
    vias = via_layers(args.platform, final.text)
    masters = read_lefs(args.platform)[0]
    x0, y0, x1, y1 = (round(1000 * value) for value in args.area)
    window = db.Box(x0, y0, x1, y1)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("patch")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}

    # Cells in the window, spares apart
    for name, (master, x, y, _) in final.components.items():
        if master not in masters or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = masters[master][1], masters[master][2]
        box = db.Box(x, y, x + round(1000 * width), y + round(1000 * height))
        if box.overlaps(window):
            top.shapes(layers["spare" if name.startswith("spare_") else "cell"]).insert(box)

    # Wiring of the changed nets: kept, removed by the cuts, added by the route
    for net in Path(args.changed).read_text().split():
        before = split_net(start.nets[net])[3] if net in start.nets else []
        after = split_net(final.nets[net])[3] if net in final.nets else []
        for kind, texts in (("kept", set(before) & set(after)), ("removed", set(before) - set(after)),
                            ("added", set(after) - set(before))):
            for text in texts:
                for box in Element(text, vias, WIDTHS).boxes.values():
                    top.shapes(layers[kind]).insert(db.Box(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    colours = {number: (kind, fill, frame) for kind, (number, fill, frame) in KINDS.items()}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        kind, fill, frame = colours[properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if kind in ("kept", "added") else 1
        properties.width = 2 if kind == "removed" else 1
        view.set_layer_properties(node, properties)
        node.next()
    view.zoom_box(db.DBox(*args.area))
    view.save_image(args.out, 1600, round(1600 * (y1 - y0) / (x1 - x0)))
    print(f"patch_picture: {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EcoError, OSError, KeyError) as error:
        print(f"patch_picture: {error}", file=sys.stderr)
        sys.exit(1)

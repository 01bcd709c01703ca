#!/usr/bin/env python3
# =============================================================================
# move_pin.py: copy of a GDS with one pin moved
# =============================================================================

import argparse
import re
import sys

from check_abutment import NET_PROPERTY, Unreadable, layer_map


def track_pitch(lef, layer):
    """First pitch of a routing layer in the technology LEF, in um."""
    try:
        text = open(lef).read()
    except OSError as error:
        raise Unreadable(f"{lef}: {error.strerror}")
    found = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.MULTILINE | re.DOTALL)
    pitch = found and re.search(r"^\s*PITCH\s+([\d.]+)", found.group(1), re.MULTILINE)
    if not pitch:
        raise Unreadable(f"{lef}: no pitch of {layer}")
    return float(pitch.group(1))


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a GDS east by whole routing tracks.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tracks", type=int, default=1)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", required=True, help="technology LEF")
    arguments = parser.parse_args()

    import klayout.db as db

    try:
        names = layer_map(arguments.layers)
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.top_cells()[0]
        moved = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            name = names.get((info.layer, info.datatype), "")
            if not name.endswith((".PIN", ".LABEL")):
                continue
            for shape in list(top.shapes(index).each()):
                own = shape.text_string if shape.is_text() else shape.property(NET_PROPERTY)
                if own == arguments.pin:
                    pitch = track_pitch(arguments.lef, name.split(".")[0])
                    shape.transform(db.Trans(int(round(arguments.tracks * pitch / layout.dbu)), 0))
                    moved += 1
        if not moved:
            raise Unreadable(f"{arguments.gds}: no pin {arguments.pin}")
    except (Unreadable, RuntimeError) as error:
        print(f"move_pin: {error}", file=sys.stderr)
        return 2

    layout.write(arguments.out)
    print(f"{arguments.pin}: {moved} pin shapes and labels moved by {arguments.tracks} track(s) into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

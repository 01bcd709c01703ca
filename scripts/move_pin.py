#!/usr/bin/env python3
# =============================================================================
# move_pin.py: copy of a GDS or abstract LEF with one pin moved
# =============================================================================

import argparse
import re
import sys
from decimal import Decimal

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


# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------

def move_in_abstract(arguments):
    """Every RECT of the pin in an abstract LEF, east by whole tracks of its layer"""
    try:
        lines = open(arguments.abstract).read().splitlines(keepends=True)
    except OSError as error:
        raise Unreadable(f"{arguments.abstract}: {error.strerror}")
    inside, layer, moved = False, None, 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            inside = words[1] == arguments.pin
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == arguments.pin:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            if layer is None or len(words) != 6 or words[-1] != ";":
                raise Unreadable(f"{arguments.abstract}:{number + 1}: cannot move {line.strip()!r}")
            step = arguments.tracks * Decimal(repr(track_pitch(arguments.lef, layer)))
            left, bottom, right, top = (Decimal(word) for word in words[1:5])
            corners = " ".join(format(value.normalize(), "f") for value in (left + step, bottom, right + step, top))
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {corners} ;\n"
            moved += 1
    if not moved:
        raise Unreadable(f"{arguments.abstract}: no shape of pin {arguments.pin}")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    return moved


def pin_block(lines, pin, path):
    start = next((number for number, line in enumerate(lines) if line.split()[:2] == ["PIN", pin]), None)
    if start is None:
        raise Unreadable(f"{path}: no pin {pin}")
    end = next((number for number in range(start, len(lines)) if lines[number].split()[:2] == ["END", pin]), None)
    if end is None:
        raise Unreadable(f"{path}: pin {pin} has no END")
    return start, end + 1


def reorder_in_abstract(arguments):
    """The pin's block of an abstract LEF written after that of another pin"""
    try:
        lines = open(arguments.abstract).read().splitlines(keepends=True)
    except OSError as error:
        raise Unreadable(f"{arguments.abstract}: {error.strerror}")
    start, end = pin_block(lines, arguments.pin, arguments.abstract)
    block = lines[start:end]
    del lines[start:end]
    _, after = pin_block(lines, arguments.after, arguments.abstract)
    lines[after:after] = block
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a GDS or an abstract LEF east by whole routing tracks.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--abstract", help="abstract LEF of the macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tracks", type=int, default=1)
    parser.add_argument("--layers", help="KLayout technology file with the LEF/DEF layer map, for a GDS")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--after", help="in an abstract, write the pin after this one instead of moving it")
    arguments = parser.parse_args()

    if arguments.abstract and arguments.after:
        try:
            reorder_in_abstract(arguments)
        except Unreadable as error:
            print(f"move_pin: {error}", file=sys.stderr)
            return 2
        print(f"{arguments.pin}: written after {arguments.after} into {arguments.out}")
        return 0
    if arguments.abstract:
        try:
            moved = move_in_abstract(arguments)
        except Unreadable as error:
            print(f"move_pin: {error}", file=sys.stderr)
            return 2
        print(f"{arguments.pin}: {moved} shapes moved by {arguments.tracks} track(s) into {arguments.out}")
        return 0
    if not arguments.layers:
        parser.error("a GDS needs --layers")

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

#!/usr/bin/env python3
# =============================================================================
# check_abutment.py: two stacked copies meet at their common edge
# =============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

NET_PROPERTY = 1
SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "M9"


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit files
# -----------------------------------------------------------------------------

# GDS layer names, from the LEF/DEF layer map of the KLayout technology
def layer_map(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    entries = "".join(re.findall(r"layer_map\((.*?)\)", text))
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", entries):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise Unreadable(f"{path}: empty layer map")
    return names


# The spacings come from the kit's KLayout DRC deck, not from the technology
# LEF, because the deck also holds the line-end and wide-metal rules that
# apply across the edge. Each rule's text names its layer and value. The
# parallel run length rules are written as spacings there and are left out.
def deck_spacings(path):
    try:
        text = open(path).read().replace("&gt;", ">").replace("&lt;", "<")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    values = defaultdict(list)
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        for layer, words, value in re.findall(r'"([MV]\d)\.S\.[\w.-]+ : ([^"]*) : ([\d.]+?)\.?nm"', line):
            if "spacing" in words.lower():
                values[layer].append(float(value) / 1000.0)
    if not values:
        raise Unreadable(f"{path}: no spacing rule of a metal or via layer")
    return {layer: (min(found), max(found)) for layer, found in values.items()}


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

class Shape:
    def __init__(self, layer, box, net, pin):
        self.layer = layer
        self.box = box
        self.net = net
        self.pin = pin


def read_copy(db, gds):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise Unreadable(f"{gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds}: {len(tops)} top cells, one expected")
    return layout, tops[0]


def outline(db, layout, top, names):
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if names.get((info.layer, info.datatype)) == "DIEAREA":
            boxes += [shape.bbox() for shape in top.shapes(index).each()]
    if len(boxes) != 1:
        raise Unreadable(f"{len(boxes)} die outlines in the layout, one expected")
    return boxes[0]


# Shapes of every layer that overlap the band, moved to the copy's place
def shapes_near(db, layout, top, band, offset, names):
    found = []
    move = db.Trans(0, offset)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        if name in ("DIEAREA", "BOUNDARY") or name.endswith(".LABEL"):
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, band)
        shapes.overlapping = True
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text():
                box = move * shape.bbox().transformed(shapes.trans())
                net = shape.property(NET_PROPERTY) if shapes.cell_index() == top.cell_index() else None
                found.append(Shape((info.layer, info.datatype), box, net, name.endswith(".PIN")))
            shapes.next()
    return found


# -----------------------------------------------------------------------------
# Checks at the common edge
# -----------------------------------------------------------------------------

# Name of the metal, for a drawn or a pin layer
def drawn(names, layer):
    name = names.get(layer, f"{layer[0]}/{layer[1]}")
    return name[:-len(".PIN")] if name.endswith(".PIN") else name


def gap_between(first, second):
    across = max(0, first.left - second.right, second.left - first.right)
    along = max(0, first.bottom - second.top, second.bottom - first.top)
    return math.hypot(across, along)


def main():
    parser = argparse.ArgumentParser(description="Stack two copies R0 and check their common edge.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"check_abutment: {error}", file=sys.stderr)
        return 2

    failures = []
    try:
        names = layer_map(arguments.layers)
        rules = deck_spacings(arguments.deck)
        layout, top = read_copy(db, arguments.gds)
        die = outline(db, layout, top, names)
        dbu = layout.dbu
        height = die.height()
        edge = die.top

        # Both copies are R0 at the same x, the upper one a die height higher,
        # so their common edge is the lower copy's north edge.
        reach = max(largest for _, largest in rules.values())
        band = int(round(reach / dbu)) + 1
        lower = shapes_near(db, layout, top, db.Box(die.left, edge - band, die.right, edge + band), 0, names)
        upper = shapes_near(db, layout, top, db.Box(die.left, die.bottom - band, die.right, die.bottom + band),
                            height, names)

        # Pin shapes take the rules of their metal.
        def rule(shape):
            layer = drawn(names, shape.layer)
            if layer not in rules:
                raise Unreadable(f"layer {layer} has a shape near the edge and no spacing rule in the deck")
            return rules[layer]

        # -------------------------------------------------------------------------
        # Sync pins
        # -------------------------------------------------------------------------

        def sync_pins(shapes, prefix, touching):
            pins = defaultdict(set)
            for shape in shapes:
                if shape.pin and shape.net and shape.net.startswith(prefix) and touching(shape.box):
                    pins[shape.net[len(prefix):]].add((drawn(names, shape.layer), shape.box.left, shape.box.right))
            return pins

        outputs = sync_pins(lower, "sync_out_", lambda box: box.top == edge)
        inputs = sync_pins(upper, "sync_in_", lambda box: box.bottom == edge)
        if not outputs and not inputs:
            raise Unreadable("no sync pin reaches the common edge of the two copies")

        # Every sync pin of the layout, to name those that miss their edge
        everywhere = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if names.get((info.layer, info.datatype), "").endswith(".PIN"):
                for shape in top.shapes(index).each():
                    net = shape.property(NET_PROPERTY)
                    if net and re.match(r"sync_(in|out)_", net):
                        everywhere.add(net)
        for net in sorted(everywhere):
            suffix = net.split("_", 2)[2]
            if (net.startswith("sync_out_") and suffix not in outputs) or \
               (net.startswith("sync_in_") and suffix not in inputs):
                failures.append(f"{net}: no pin reaches the {'north' if 'out' in net else 'south'} edge")

        rows = []
        for suffix in sorted(set(outputs) | set(inputs)):
            below, above = outputs.get(suffix, set()), inputs.get(suffix, set())
            if below != above:
                failures.append(f"sync_out_{suffix} at {columns(below, dbu)} meets sync_in_{suffix} "
                                f"at {columns(above, dbu)}")
            for layer, left, right in sorted(below | above):
                state = "ok" if (layer, left, right) in below & above else \
                        ("FAIL, out only" if (layer, left, right) in below else "FAIL, in only")
                rows.append((suffix, layer, f"{left * dbu:.3f}", f"{(right - left) * dbu:.3f}", state))

        # -------------------------------------------------------------------------
        # Supply straps
        # -------------------------------------------------------------------------

        def straps(shapes, touching):
            return {(shape.net, shape.box.left, shape.box.right) for shape in shapes
                    if drawn(names, shape.layer) == STRAP_LAYER and shape.net in SUPPLIES and touching(shape.box)}

        straps_below = straps(lower, lambda box: box.top == edge)
        straps_above = straps(upper, lambda box: box.bottom == edge)
        if not straps_below and not straps_above:
            raise Unreadable(f"no {STRAP_LAYER} supply strap reaches the common edge")
        for net, left, right in sorted(straps_below ^ straps_above):
            side = "lower" if (net, left, right) in straps_below else "upper"
            failures.append(f"{net} strap at x {left * dbu:.3f}, {(right - left) * dbu:.3f} wide, "
                            f"ends at the edge in the {side} copy only")

        # -------------------------------------------------------------------------
        # Every other shape
        # -------------------------------------------------------------------------

        # Via shapes carry no net, so each takes the net of the wire it lands on.
        for shapes in (lower, upper):
            wires = [shape for shape in shapes if shape.net]
            for shape in shapes:
                if shape.net is None:
                    shape.net = next((wire.net for wire in wires if drawn(names, wire.layer) ==
                                      drawn(names, shape.layer) and wire.box.touches(shape.box)), None)

        # A shape abuts on purpose only as a sync pin, or the metal drawn over
        # one in its column, or as a supply strap. Every other shape keeps the
        # smallest spacing of its layer from the edge.
        nearest = {}
        for copy, shapes, pins in (("lower", lower, outputs), ("upper", upper, inputs)):
            own_pins = "sync_out_" if copy == "lower" else "sync_in_"
            pin_columns = {column for found in pins.values() for column in found}
            for shape in shapes:
                gap = edge - shape.box.top if copy == "lower" else shape.box.bottom - edge
                layer = drawn(names, shape.layer)
                intended = (shape.net in SUPPLIES and layer == STRAP_LAYER) or \
                           (shape.net is not None and shape.net.startswith(own_pins)
                            and (layer, shape.box.left, shape.box.right) in pin_columns)
                if intended and gap == 0:
                    continue
                smallest, _ = rule(shape)
                key = (layer, copy)
                nearest[key] = (min(nearest.get(key, (gap, smallest))[0], gap), smallest)
                if gap * dbu < smallest - 1e-9:
                    failures.append(f"{layer} shape of the {copy} copy {gap * dbu:.3f} um from the edge, rule "
                                    f"{smallest:.3f} um: {shape.box.to_dtype(dbu)} net {shape.net or '-'}")

        # Across the edge, shapes of different nets on one layer keep the
        # largest spacing of that layer, which covers its line-end and wide
        # metal rules. A sync pin pair or a strap pair is one net.
        def joined(shape, copy):
            if shape.net in SUPPLIES:
                return shape.net
            own_pins = "sync_out_" if copy == "lower" else "sync_in_"
            if shape.net is not None and shape.net.startswith(own_pins):
                return "sync " + shape.net[len(own_pins):]
            return None

        closest = {}
        for below in lower:
            for above in upper:
                layer = drawn(names, below.layer)
                if layer != drawn(names, above.layer):
                    continue
                net = joined(below, "lower")
                if net is not None and net == joined(above, "upper"):
                    continue
                _, largest = rule(below)
                distance = gap_between(below.box, above.box)
                closest[layer] = (min(closest.get(layer, (distance, largest))[0], distance), largest)
                if distance * dbu < largest - 1e-9:
                    failures.append(f"{layer} shapes {below.box.to_dtype(dbu)} net {below.net or '-'} and "
                                    f"{above.box.to_dtype(dbu)} net {above.net or '-'} are {distance * dbu:.3f} um "
                                    f"apart across the edge, rule {largest:.3f} um")
    except Unreadable as error:
        print(f"check_abutment: {error}", file=sys.stderr)
        return 2

    # -----------------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------------

    print(f"two copies of {top.name}, {die.width() * dbu:.3f} x {height * dbu:.3f} um, "
          f"common edge at y {edge * dbu:.3f} um\n")
    print(f"{'pair':<10} {'layer':<6} {'x_um':>8} {'width_um':>9}  result")
    for suffix, layer, left, width, state in rows:
        print(f"{suffix:<10} {layer:<6} {left:>8} {width:>9}  {state}")
    joined_straps = straps_below & straps_above
    print(f"\n{len(joined_straps)} {STRAP_LAYER} straps continue across the edge ("
          + ", ".join(f"{sum(1 for strap in joined_straps if strap[0] == net)} {net}" for net in SUPPLIES) + ")\n")

    print("Nearest other shape of each layer, in um")
    print(f"{'layer':<6} {'lower_to_edge':>13} {'upper_to_edge':>13} {'edge_rule':>9} {'across':>7} {'across_rule':>11}")
    for layer in sorted({layer for layer, _ in nearest} | set(closest)):
        figures = [f"{nearest[(layer, copy)][0] * dbu:.3f}" if (layer, copy) in nearest else "-"
                   for copy in ("lower", "upper")]
        smallest, largest = rules[layer]
        across = f"{closest[layer][0] * dbu:.3f}" if layer in closest else "-"
        print(f"{layer:<6} {figures[0]:>13} {figures[1]:>13} {smallest:>9.3f} {across:>7} {largest:>11.3f}")

    for line in failures[:30]:
        print(f"FAIL {line}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    print(f"\n{len(failures)} failure{'s' if len(failures) != 1 else ''}" if failures
          else "\nthe copies abut as placed")
    return 1 if failures else 0


def columns(found, dbu):
    return ", ".join(f"{layer} x {left * dbu:.3f} w {(right - left) * dbu:.3f}" for layer, left, right in sorted(found)) \
        or "nothing"


if __name__ == "__main__":
    sys.exit(main())

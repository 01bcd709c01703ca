#!/usr/bin/env python3
"""Gaps at short metal edges in a layout's GDS, over the whole die.

The kit's spacing rules for M2, M3, M8 and M9 depend on the lengths of the
two edges that face each other across a gap. As the flow's KLayout deck
words them:

    M2, M3  both edges longer than 36 nm                 18 nm  (S.1)
            one edge longer than 36 nm, the other not    25 nm  (S.2)
            both edges from 24 to 36 nm                  27 nm  (S.3)
            both edges 24 nm or shorter                  31 nm  (S.4-5)
    M8, M9  both edges 80 nm or longer                   40 nm  (S.1)
            one edge shorter than 80 nm, the other not   43 nm  (S.2)
            both edges shorter than 80 nm                46 nm  (S.3)

The deck codes S.2 and S.3 as checks on the polygons of the gaps that touch
no long edge, so a gap between a short edge and a long one is never
measured. This check measures every gap that has a short edge on at least
one side: the classes S.2 to S.4-5. The class of two long edges is left to
the sign-off's DRC, which runs the deck's S.1. Where one edge is shorter
than 24 nm and the other from 24 to 36 nm, the rules give no figure; the
check asks 27 nm, the smaller of the two that could apply.

Gaps are measured between the edges of the merged metal of each layer,
every cell flattened, as euclidian distances between whole edges, so a gap
between two edges that do not face each other squarely (a line end beside
a corner) is measured too. Edges at right angles to each other are not
paired, as in the deck.

M1 is not measured here. It holds the kit's cells' own drawing, the rails
and the router's landing pads under its V1 cuts: measured this way, the
cells' own M1 falls below these figures at corners that the deck rules
apart (M1.S.6), and the pads on the cells' pins leave gaps at short edges
of the classes that the flow's own gcd block shows (S.2, S.4-5 and mixed
lengths); scripts/measure_m1_gaps.py counts both. M4 to M7 have no rule that
depends on edge length, and are not measured either.

Exit 0: no gap below its rule. Exit 1: gaps below their rules, listed.
Exit 2: the check could not run (a missing file, cell or layer).
"""

import argparse
import math
import sys

try:
    import klayout.db as db
except ImportError as error:  # the check cannot run without KLayout
    print(f"check_metal_gaps: cannot import klayout.db ({error})", file=sys.stderr)
    sys.exit(2)

# GDS layer numbers of the platform's layer map
LAYERS = {"M2": (20, 0), "M3": (30, 0), "M8": (80, 0), "M9": (90, 0)}

# (name, rule in nm, test on the two edge lengths in nm), by layer family
LOW = [
    ("S.2", 25, lambda a, b: (a > 36) != (b > 36)),
    ("S.3", 27, lambda a, b: 24 <= a <= 36 and 24 <= b <= 36),
    ("S.4-5", 31, lambda a, b: a <= 24 and b <= 24),
    ("S.3/S.4-5", 27, lambda a, b: a <= 36 and b <= 36 and (a < 24) != (b < 24)),
]
HIGH = [
    ("S.2", 43, lambda a, b: (a < 80) != (b < 80)),
    ("S.3", 46, lambda a, b: a < 80 and b < 80),
]
RULES = {"M2": LOW, "M3": LOW, "M8": HIGH, "M9": HIGH}


class CannotRun(Exception):
    pass


def classify(layer, first_nm, second_nm):
    """The rule that a gap between edges of these lengths falls under, or None."""
    for name, limit, applies in RULES[layer]:
        if applies(first_nm, second_nm):
            return name, limit
    return None


def point_to_segment(px, py, edge):
    """Distance from a point to an edge, in database units, as a float."""
    x1, y1, x2, y2 = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
    dx, dy = x2 - x1, y2 - y1
    length2 = dx * dx + dy * dy
    t = 0.0 if length2 == 0 else max(0.0, min(1.0, ((px - x1) * dx + (py - y1) * dy) / length2))
    return math.hypot(px - (x1 + t * dx), py - (y1 + t * dy))


def gap(first, second):
    """Least distance between two edges that do not cross, in database units.

    KLayout's own EdgePair.distance rounds to whole database units."""
    return min(point_to_segment(point.x, point.y, other)
               for edge, other in ((first, second), (second, first)) for point in (edge.p1, edge.p2))


def measure(top, layout, layer):
    """(gaps below their rules, gaps measured) on one layer."""
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        raise CannotRun(f"the GDS has no layer {layer} {LAYERS[layer]}")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise CannotRun(f"layer {layer} holds no shape")
    dbu = layout.dbu
    widest = max(limit for _, limit, _ in RULES[layer])
    pairs = region.space_check(round(widest / 1000 / dbu), True, db.Metrics.Euclidian)
    faults, measured = [], 0
    for pair in pairs.each():
        first, second = pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000
        rule = classify(layer, first, second)
        if rule is None:
            continue
        measured += 1
        distance = gap(pair.first, pair.second) * dbu * 1000
        if distance < rule[1] - 1e-6:
            box = pair.bbox()
            faults.append((f"{layer}.{rule[0]}", rule[1], distance, first, second,
                           box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return faults, measured


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the layout's GDS")
    parser.add_argument("--top", default="txps", help="top cell")
    parser.add_argument("--layers", default="M2,M3,M8,M9", help="layers to measure")
    parser.add_argument("--report", help="write the gaps below their rules here")
    parser.add_argument("--show", type=int, default=20, help="gaps printed per rule")
    args = parser.parse_args()
    try:
        layers = args.layers.split(",")
        unknown = [layer for layer in layers if layer not in LAYERS]
        if unknown:
            raise CannotRun(f"no rules for {', '.join(unknown)}")
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise CannotRun(f"cannot read {args.gds}: {error}")
        top = layout.cell(args.top)
        if top is None:
            raise CannotRun(f"{args.gds} has no cell {args.top}")
        faults = []
        for layer in layers:
            found, measured = measure(top, layout, layer)
            print(f"{layer}: {measured} gaps at short edges measured, {len(found)} below their rules")
            faults += found
    except CannotRun as error:
        print(f"check_metal_gaps: cannot run: {error}", file=sys.stderr)
        return 2
    lines = [f"{rule} {gap:.1f} nm < {limit} nm, edges {first:.0f} and {second:.0f} nm, "
             f"at ({x1:.3f}, {y1:.3f}) ({x2:.3f}, {y2:.3f}) um"
             for rule, limit, gap, first, second, x1, y1, x2, y2 in sorted(faults)]
    if args.report:
        with open(args.report, "w") as out:
            out.write("".join(line + "\n" for line in lines))
    by_rule = {}
    for line in lines:
        by_rule.setdefault(line.split()[0], []).append(line)
    for rule, found in sorted(by_rule.items()):
        print(f"{rule}: {len(found)} gaps below the rule")
        for line in found[:args.show]:
            print("  " + line)
    if faults:
        print(f"check_metal_gaps: FAIL, {len(faults)} gaps at short edges below their rules")
        return 1
    print("check_metal_gaps: PASS, no gap at a short edge below its rule")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash proves nothing: exit 2, never 1
        print(f"check_metal_gaps: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)

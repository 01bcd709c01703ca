#!/usr/bin/env python3
"""Gaps at short M1 edges in a layout's GDS, counted by class (a measure).

The whole-die gap check (scripts/check_metal_gaps.py) leaves M1 out. This
script gives the figures behind that choice; it is a measure, not a check,
and passes or fails nothing. It counts the M1 gaps that lie below the rule
for the lengths of their two edges (the M2 and M3 figures, which the flow's
deck gives M1 too: S.2 25 nm, S.3 27 nm, S.4-5 31 nm, and 27 nm where one
edge is under 24 nm and the other 24 to 36 nm), every cell flattened, in
two ways:

    euclidian   as the check measures: least distance between whole edges,
                facing or not (a line end beside a corner counts)
    facing      between facing edges whose projections overlap

and each once with every cell's M1 and once with the M1 of the via cells
(the router's landing pads under its cuts, cells named VIA*) left out.

Exit 0: the counts are printed. Exit 2: they could not be made (a missing
file, cell or layer).
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import klayout.db as db
    import check_metal_gaps as check
except ImportError as error:
    print(f"measure_m1_gaps: cannot import ({error})", file=sys.stderr)
    sys.exit(2)

M1 = (19, 0)  # GDS layer of M1 in the platform's layer map


def count(layout, top, metric):
    """{rule: [gap in nm]} for the gaps below their rules on M1."""
    index = layout.find_layer(*M1)
    if index is None:
        raise check.CannotRun(f"the GDS has no layer M1 {M1}")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise check.CannotRun("layer M1 holds no shape")
    dbu = layout.dbu
    widest = max(limit for _, limit, _ in check.LOW)
    kind = db.Metrics.Euclidian if metric == "euclidian" else db.Metrics.Projection
    found = collections.defaultdict(list)
    for pair in region.space_check(round(widest / 1000 / dbu), True, kind).each():
        first, second = pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000
        rule = next(((name, limit) for name, limit, applies in check.LOW
                     if applies(first, second)), None)
        if rule is None:
            continue
        distance = (check.gap(pair.first, pair.second) if metric == "euclidian"
                    else pair.distance()) * dbu * 1000
        if distance < rule[1] - 1e-6:
            found[f"M1.{rule[0]}"].append(distance)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the layout's GDS")
    parser.add_argument("--top", default="txps", help="top cell")
    args = parser.parse_args()
    try:
        for pads in ("with", "without"):
            for metric in ("euclidian", "facing"):
                layout = db.Layout()
                try:
                    layout.read(args.gds)
                except RuntimeError as error:
                    raise check.CannotRun(f"cannot read {args.gds}: {error}")
                top = layout.cell(args.top)
                if top is None:
                    raise check.CannotRun(f"{args.gds} has no cell {args.top}")
                if pads == "without":
                    index = layout.find_layer(*M1)
                    vias = [cell for cell in layout.each_cell() if cell.name.upper().startswith("VIA")]
                    if not vias:
                        raise check.CannotRun("the GDS has no via cell")
                    if index is not None:
                        for cell in vias:
                            cell.shapes(index).clear()
                found = count(layout, top, metric)
                total = sum(len(gaps) for gaps in found.values())
                print(f"{metric:9} {pads:7} via pads: {total} gaps below their rules")
                for rule in sorted(found):
                    gaps = found[rule]
                    print(f"    {rule:13} {len(gaps):7}  {min(gaps):.1f} to {max(gaps):.1f} nm")
    except check.CannotRun as error:
        print(f"measure_m1_gaps: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

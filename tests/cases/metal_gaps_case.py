#!/usr/bin/env python3
"""Writes a small GDS whose gaps at short metal edges break the kit's rules.

The failing case of scripts/check_metal_gaps.py. Cell txps holds, on the
platform's layer numbers:
- M2: two line ends on adjacent tracks, 25 nm apart along the track and
  18 nm across, 30.8 nm corner to corner (S.4-5 asks 31 nm);
- M3: a line end 20 nm below a via pad 142 nm wide (S.2 asks 25 nm);
- M8: a 40 nm pad edge 41 nm from a long strap (S.2 asks 43 nm);
- M9: a strap alone.
Each also stands once at its rule, which the check must pass: the case
fails on the three gaps above alone.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("txps")
    m2, m3, m8, m9 = (layout.layer(number, 0) for number in (20, 30, 80, 90))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.Box(x1, y1, x2, y2))

    # M2: faults at x 1000, passing pair (26 nm along) at x 3000
    for x0, gap in ((1000, 25), (3000, 26)):
        box(m2, x0 - 400, 1000, x0, 1018)
        box(m2, x0 + gap, 1036, x0 + gap + 400, 1054)
    # M3: line end 20 nm below a pad (fault), and 25 nm below another
    for x0, gap in ((1000, 20), (3000, 25)):
        box(m3, x0 - 71, 2000, x0 + 71, 2034)
        box(m3, x0 - 9, 2000 - gap - 400, x0 + 9, 2000 - gap)
    # M8: 40 nm tall pad edge 41 nm right of a strap's end (fault), and 43 nm
    for y0, gap in ((3000, 41), (5000, 43)):
        box(m8, 0, y0, 2000, y0 + 320)
        box(m8, 2000 + gap, y0 + 100, 2000 + gap + 154, y0 + 140)
    box(m9, 0, 0, 800, 6000)
    layout.write(args.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# check_slvt.py: SLVT share of the standard cells
# =============================================================================

import argparse
import sys
import traceback
from collections import Counter

from layout import Layout, LayoutError, kind_of
from netlist import Netlist, NetlistError

LIMIT_PCT = 25.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters_of(path):
    if path.endswith(".def"):
        return list(Layout(path).components.values())
    return [instance.cell for instance in Netlist(path).instances.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or gate-level netlist")
    arguments = parser.parse_args()

    try:
        masters = masters_of(arguments.design)
        kinds = Counter()
        flavours = {"standard": Counter(), "tap": Counter(), "fill": Counter()}
        for master in masters:
            kind = kind_of(master)
            kinds[kind] += 1
            if kind != "macro":
                flavours[kind][FLAVOURS[master.rsplit("_", 1)[1]]] += 1
    except (LayoutError, NetlistError, OSError, KeyError) as error:
        print(f"check_slvt: ERROR, {error}")
        return 2
    if kinds["standard"] == 0:
        print(f"check_slvt: ERROR, no standard cells in {arguments.design}")
        return 2

    # Taps, fillers and decaps carry no logic and the planned cell count
    # holds none of them, so the share is taken over the logic cells alone.
    logic = flavours["standard"]
    share = 100.0 * logic["SLVT"] / kinds["standard"]
    print(f"check_slvt: design {arguments.design}")
    print(f"{'cells':<10} {'count':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7}")
    for kind in ("standard", "tap", "fill"):
        counts = flavours[kind]
        print(f"{kind:<10} {sum(counts.values()):>7} {counts['LVT']:>7} {counts['RVT']:>7} {counts['SLVT']:>7}")
    print(f"{'macro':<10} {kinds['macro']:>7}")

    everything = sum(sum(counts.values()) for counts in flavours.values())
    slvt_everything = sum(counts["SLVT"] for counts in flavours.values())
    print(f"check_slvt: SLVT {logic['SLVT']} of {kinds['standard']} logic cells, {share:.2f}% "
          f"(with taps and fill {100.0 * slvt_everything / everything:.2f}%, not judged)")
    passed = share <= LIMIT_PCT
    print(f"check_slvt: {'PASS' if passed else 'FAIL'}, {share:.2f}% against at most {LIMIT_PCT:.0f}%")
    return 0 if passed else 1


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_slvt: ERROR, the script crashed")
        sys.exit(2)

#!/usr/bin/env python3
# =============================================================================
# check_slvt.py: SLVT share of the standard cells
# =============================================================================

import argparse
import re
import sys
import traceback
from collections import Counter

from layout import Layout, LayoutError, kind_of
from netlist import Netlist, NetlistError

LIMIT_PCT = 25.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Cell classes by master name, the first match counting
CLASSES = (("flops", r"^(SDF|DFF|ASYNC_DFF)"), ("clock gates", r"^ICG"), ("inverters", r"^INV"),
           ("buffers", r"^(BUF|HB)"), ("adders", r"^(FA|HA|MAJ)"), ("other logic", r""))


def masters_of(path):
    if path.endswith(".def"):
        return list(Layout(path).components.values())
    return [instance.cell for instance in Netlist(path).instances.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or gate-level netlist")
    parser.add_argument("--plan", type=float, help="planned share in percent, shown beside the limit, not judged")
    parser.add_argument("--by-class", action="store_true", help="list the logic cells' flavours by cell class")
    arguments = parser.parse_args()

    try:
        masters = masters_of(arguments.design)
        kinds = Counter()
        flavours = {"standard": Counter(), "tap": Counter(), "fill": Counter()}
        classes = {name: Counter() for name, _ in CLASSES}
        for master in masters:
            kind = kind_of(master)
            kinds[kind] += 1
            if kind != "macro":
                flavour = FLAVOURS[master.rsplit("_", 1)[1]]
                flavours[kind][flavour] += 1
            if kind == "standard":
                classes[next(name for name, pattern in CLASSES if re.match(pattern, master))][flavour] += 1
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

    if arguments.by_class:
        print()
        print("The logic cells by class.")
        print(f"{'class':<12} {'count':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT_pct':>8} {'of_SLVT_pct':>11}")
        for name, counts in classes.items():
            total = sum(counts.values())
            print(f"{name:<12} {total:>7} {counts['LVT']:>7} {counts['RVT']:>7} {counts['SLVT']:>7} "
                  f"{100.0 * counts['SLVT'] / total if total else 0.0:>8.2f} "
                  f"{100.0 * counts['SLVT'] / logic['SLVT'] if logic['SLVT'] else 0.0:>11.2f}")
        print()

    everything = sum(sum(counts.values()) for counts in flavours.values())
    slvt_everything = sum(counts["SLVT"] for counts in flavours.values())
    print(f"check_slvt: SLVT {logic['SLVT']} of {kinds['standard']} logic cells, {share:.2f}% "
          f"(with taps and fill {100.0 * slvt_everything / everything:.2f}%, not judged)")
    if arguments.plan is not None:
        print(f"check_slvt: {share:.2f}% is {'within' if share < arguments.plan else 'over'} the plan's "
              f"{arguments.plan:g}% (not judged)")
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

#!/usr/bin/env python3
# =============================================================================
# check_utilization.py: core utilization from floorplan to final layout
# =============================================================================

import argparse
import sys
import traceback
from pathlib import Path

from layout import Layout, LayoutError, kind_of, read_lefs

START_TARGET = 46.0


def measure(layout, masters, sites):
    core = layout.core(sites)
    area = {"standard": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    for master in layout.components.values():
        if master not in masters:
            raise LayoutError(f"{layout.path}: no LEF for master {master}")
        _, width, height = masters[master]
        area[kind_of(master)] += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = area["standard"] + area["tap"] + area["macro"]
    return {"core": core, "core_area": core_area, "area": area, "utilization": 100.0 * used / core_area}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--design", action="append", required=True, help="placed or final DEF")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.platform)
        stages = [("floorplan", arguments.floorplan)] + [(Path(path).parent.name, path) for path in dict.fromkeys(arguments.design)]
        figures = [(stage, path, measure(Layout(path), masters, sites)) for stage, path in stages]
    except (LayoutError, OSError, AttributeError, ValueError) as error:
        print(f"check_utilization: ERROR, {error}")
        return 2

    # Fill and decap cells are left out. Taps count with the cells.
    print(f"{'stage':<14} {'core_um2':>10} {'cells_um2':>10} {'taps_um2':>9} {'macros_um2':>10} "
          f"{'util_pct':>8} {'change':>7}  design")
    start = figures[0][2]["utilization"]
    for stage, path, figure in figures:
        area = figure["area"]
        print(f"{stage:<14} {figure['core_area']:>10.1f} {area['standard']:>10.1f} {area['tap']:>9.1f} "
              f"{area['macro']:>10.1f} {figure['utilization']:>8.2f} {figure['utilization'] - start:>+7.2f}  {path}")

    failures = []
    if round(start) != START_TARGET:
        failures.append(f"starting utilization {start:.2f}% does not round to the {START_TARGET:.0f}% target")
    for stage, path, figure in figures[1:]:
        if any(abs(a - b) > 0.001 for a, b in zip(figure["core"], figures[0][2]["core"])):
            failures.append(f"core of {path} differs from the floorplan's, so the figures do not compare")

    for failure in failures:
        print(f"check_utilization: {failure}")
    print(f"check_utilization: {'FAIL' if failures else 'PASS'}, start {start:.2f}% against {START_TARGET:.0f}%")
    return 1 if failures else 0


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_utilization: ERROR, the script crashed")
        sys.exit(2)

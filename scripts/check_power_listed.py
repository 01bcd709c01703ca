#!/usr/bin/env python3
# =============================================================================
# check_power_listed.py: the power probe against the figure that is listed
# =============================================================================

# No layout may draw more at bulk delay 64 than the figure that is listed
# for the grade. While the aim is missed the pending list gives that figure,
# which may not rise above the most that is on record; once the aim is met
# the release's figure is listed, which may not lie above the aim.
#
# Exit 0 when the probe reads at most the bar, 1 when it reads more or the
# listed figure breaks its bound, 2 when a file, the row's figure or the
# probe's figure can't be read.

import argparse
import json
import math
import re
import sys

FIGURE = re.compile(r"\b(\d+\.\d+) mW\b")


def listed_figure(path, row):
    """The row's first figure in mW, or None where the pending list has no such row."""
    with open(path, encoding="utf-8") as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and fields[0] == row:
                match = FIGURE.search(fields[1] if len(fields) > 1 else "")
                if not match:
                    raise ValueError(f"row {row} of {path} gives no figure in mW")
                return float(match.group(1))
    return None


def probe_figure(path):
    with open(path, encoding="utf-8") as report:
        figures = json.load(report).get("figures", {})
    value = figures.get("power_mw")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise ValueError(f"{path} holds no power_mw figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the probe at bulk delay 64")
    parser.add_argument("--pending", required=True, help="the level's pending list")
    parser.add_argument("--row", required=True, help="name of the power row in the pending list")
    parser.add_argument("--listed", type=float, required=True, help="the release's figure in mW, the bar without a row")
    parser.add_argument("--aim", type=float, required=True, help="the aim in mW, above which the release's figure may not lie")
    parser.add_argument("--record", type=float, required=True, help="the most on record in mW that the row may list")
    arguments = parser.parse_args()

    try:
        listed = listed_figure(arguments.pending, arguments.row)
        probe = probe_figure(arguments.report)
    except (OSError, ValueError) as error:
        print(f"check_power_listed: ERROR, {error}")
        return 2

    bar = arguments.listed if listed is None else listed
    source = "release figure, no pending row" if listed is None else f"pending row {arguments.row}"
    print(f"check_power_listed: probe {probe:.3f} mW ({arguments.report})")
    print(f"check_power_listed: bar {bar:.2f} mW ({source}); aim {arguments.aim:.2f} mW, "
          f"most on record {arguments.record:.2f} mW")

    failed = False
    if listed is not None and listed > arguments.record:
        print(f"check_power_listed: FAIL, row {arguments.row} lists {listed:.2f} mW, "
              f"above the {arguments.record:.2f} mW on record")
        failed = True
    if listed is None and arguments.listed > arguments.aim:
        print(f"check_power_listed: FAIL, the release's figure {arguments.listed:.2f} mW lies above the aim "
              f"of {arguments.aim:.2f} mW with no pending row")
        failed = True
    # The row gives its figure to 0.01 mW, so the probe is read to the same
    if round(probe, 2) > bar:
        print(f"check_power_listed: FAIL, probe {probe:.3f} mW above the bar of {bar:.2f} mW")
        failed = True
    if failed:
        return 1
    print(f"check_power_listed: PASS, {probe:.3f} mW, {round(probe, 2):.2f} mW to 0.01 mW against the bar of "
          f"{bar:.2f} mW, {arguments.aim - probe:+.3f} mW to the aim")
    return 0


if __name__ == "__main__":
    sys.exit(main())

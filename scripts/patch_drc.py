# =============================================================================
# patch_drc.py: kit DRC deck before and after a metal-only fix
# =============================================================================

"""Clips the GDS before and after a metal-only fix to the window that holds
every shape the fix added or removed, runs the flow's KLayout deck on both
clips and fails on any marker that the fix adds. Markers that both clips
share (rules that stock blocks break, and the clip's own edges) cancel."""

import argparse
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

from metal_eco import WIDTHS, Def, EcoError, Element, split_net, via_layers

MARGIN = 1.0
M2 = (20, 0)


def changed_window(start, final, vias, changed):
    """Box in um around every route element that the fix added or removed, with a margin."""
    boxes = []
    for net in changed:
        before = set(split_net(start.nets[net])[3]) if net in start.nets else set()
        after = set(split_net(final.nets[net])[3]) if net in final.nets else set()
        for text in before ^ after:
            boxes += Element(text, vias, WIDTHS).boxes.values()
    if not boxes:
        raise EcoError("the fix changed no wiring")
    return (min(box[0] for box in boxes) / 1000 - MARGIN, min(box[1] for box in boxes) / 1000 - MARGIN,
            max(box[2] for box in boxes) / 1000 + MARGIN, max(box[3] for box in boxes) / 1000 + MARGIN)


def clip(source, target, window, flaw=False):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    name = top.name
    top.name = f"{name}_whole"
    index = layout.clip(top.cell_index(), db.DBox(*window).to_itype(layout.dbu))
    layout.cell(index).name = name
    if flaw:
        # A 10 nm square of M2 in the middle breaks the width rule
        x = (window[0] + window[2]) / 2
        y = (window[1] + window[3]) / 2
        layer = layout.layer(*M2)
        layout.cell(index).shapes(layer).insert(db.DBox(x, y, x + 0.010, y + 0.010))
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(str(target), options)


def run_deck(deck, gds, report, log):
    with open(log, "w") as output:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={report}"], stdout=output, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not Path(report).is_file():
        raise EcoError(f"the deck did not finish on {gds}, see {log}")


def markers(report):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = Counter()
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        found[(category, tuple(sorted(str(value) for value in item.each_value())))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flaw", action="store_true", help="add a width fault to the fixed clip, to see the check fail")
    args = parser.parse_args()

    deck = Path(args.platform) / "drc" / "asap7.lydrc"
    if not deck.is_file():
        raise EcoError(f"missing deck {deck}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = Def(args.start_def)
    final = Def(args.final_def)
    window = changed_window(start, final, via_layers(args.platform, final.text), Path(args.changed).read_text().split())
    print("patch_drc: window " + " ".join(f"{value:.3f}" for value in window) + " um")

    clip(args.start_gds, out / "before.gds", window)
    clip(args.final_gds, out / "after.gds", window, args.flaw)
    with ThreadPoolExecutor(2) as pool:
        jobs = [pool.submit(run_deck, deck, out / f"{kind}.gds", out / f"{kind}.lyrdb", out / f"{kind}.log")
                for kind in ("before", "after")]
        for job in jobs:
            job.result()

    before = markers(out / "before.lyrdb")
    after = markers(out / "after.lyrdb")
    added = after - before
    removed = before - after
    print(f"patch_drc: {sum(before.values())} markers before the fix, {sum(after.values())} after, "
          f"{sum(added.values())} added, {sum(removed.values())} gone")
    for rule, count in sorted(Counter(key[0] for key in added.elements()).items()):
        print(f"patch_drc: added {count} x {rule}")
    print(f"patch_drc: {'FAIL' if added else 'PASS'}")
    return 1 if added else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EcoError, OSError, KeyError) as error:
        print(f"patch_drc: ERROR, {error}", file=sys.stderr)
        sys.exit(2)

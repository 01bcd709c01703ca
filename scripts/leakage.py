#!/usr/bin/env python3
# =============================================================================
# leakage.py: standard-cell leakage of a layout at TT, by flavour
# =============================================================================

"""Sums the Liberty leakage of every standard cell of a DEF at the typical
corner, by threshold flavour, to compare layouts that differ in their SLVT
share before they are routed. Macros, taps and fill are left out."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def liberty_leakage(folder):
    leakage = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        if "SRAM" in path.name or "FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        # The leakage group without a condition is the cell's mean over its
        # states, one group for each supply pin.
        for name, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    pin\s*\(", text, re.S):
            groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body)
            values = [float(re.search(r"value\s*:\s*([-0-9.eE+]+)", group).group(1))
                      for group in groups if "when" not in group and "value" in group]
            if values:
                leakage[name] = sum(values)
    if not leakage:
        sys.exit(f"leakage.py: no TT leakage in {folder}")
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()

    leakage = liberty_leakage(args.lib_dir)
    for def_path in args.defs:
        text = Path(def_path).read_text()
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
        if not components:
            sys.exit(f"leakage.py: no COMPONENTS in {def_path}")
        total = Counter()
        count = Counter()
        unknown = set()
        for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
            flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if not flavour or re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            if master not in leakage:
                unknown.add(master)
                continue
            total[flavour.group(1)] += leakage[master]
            count[flavour.group(1)] += 1
        if unknown:
            sys.exit(f"leakage.py: no TT leakage for {sorted(unknown)[:5]}")
        # Liberty gives leakage in pW.
        figures = ", ".join(f"{FLAVOURS[key]} {count[key]} cells {total[key] / 1e9:.3f} mW"
                            for key in ("L", "R", "SL"))
        print(f"{def_path}: {sum(total.values()) / 1e9:.3f} mW at TT ({figures})")


if __name__ == "__main__":
    main()

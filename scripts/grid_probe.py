#!/usr/bin/env python3
# =============================================================================
# grid_probe.py: a routed layout with a grid change added
# =============================================================================

"""Copies the supply wiring that one floorplan has and another lacks into a
routed DEF, for a drop analysis of a grid change before the layout is
routed again. Signal wires are left as they are, so the result is for the
drop analysis alone and fails every wiring check."""

import argparse
import re
import sys
from pathlib import Path


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"grid_probe.py: no {name} section")
    return start, end


def special_wiring(text):
    start, end = sections(text, "SPECIALNETS")
    wiring = {}
    for block in re.split(r"\n(?=    - )", text[start.end():end.start()]):
        head = re.match(r"    - (\S+)", block)
        if not head:
            continue
        segments = re.findall(r"(?:\+ ROUTED|NEW) (M\d+ \d+ \+ SHAPE \w+ \([^\n]*)", block)
        wiring[head.group(1)] = segments
    return wiring


def vias(text):
    start, end = sections(text, "VIAS")
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^    - (\S+) .*?;\n", text[start.end():end.start()], re.M | re.S)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="floorplan DEF without the change")
    parser.add_argument("--changed", required=True, help="floorplan DEF with the change")
    parser.add_argument("--layout", required=True, help="routed DEF that gets the change")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Path(args.base).read_text()
    changed = Path(args.changed).read_text()
    layout = Path(args.layout).read_text()

    # wiring of the change
    base_wiring = special_wiring(base)
    changed_wiring = special_wiring(changed)
    added = {}
    removed = {}
    for net in args.nets:
        if net not in base_wiring or net not in changed_wiring:
            sys.exit(f"grid_probe.py: {net} is missing from a floorplan")
        known = set(base_wiring[net])
        kept = set(changed_wiring[net])
        added[net] = [segment for segment in changed_wiring[net] if segment not in known]
        removed[net] = {segment for segment in base_wiring[net] if segment not in kept}
        print(f"grid_probe.py: {net}: {len(added[net])} segments added, {len(removed[net])} taken out")
    if not any(added.values()) and not any(removed.values()):
        sys.exit("grid_probe.py: the two floorplans have the same supply wiring")

    # via definitions that the layout lacks
    layout_vias = vias(layout)
    changed_vias = vias(changed)
    needed = {name for segments in added.values() for segment in segments
              for name in re.findall(r"\)\s+(\S+)\s*$", segment) if name not in layout_vias}
    missing = needed - set(changed_vias)
    if missing:
        sys.exit(f"grid_probe.py: no definition of {sorted(missing)}")
    start, end = sections(layout, "VIAS")
    count = len(layout_vias) + len(needed)
    layout = (layout[:start.start()] + f"VIAS {count} ;\n" + layout[start.end():end.start()]
              + "".join(changed_vias[name] for name in sorted(needed)) + layout[end.start():])

    # segments into each net, ahead of its closing semicolon
    start, end = sections(layout, "SPECIALNETS")
    body = layout[start.end():end.start()]
    for net, segments in added.items():
        head = re.search(rf"^    - {re.escape(net)} .*?(?=\n    - |\Z)", body, re.M | re.S)
        if not head:
            sys.exit(f"grid_probe.py: {net} is missing from the layout")
        block = head.group(0).rstrip()
        if not block.endswith(";"):
            sys.exit(f"grid_probe.py: {net} does not end with a semicolon")
        lines = block[:-1].rstrip().split("\n")
        header = [line for line in lines if not re.match(r"\s*(\+ ROUTED|NEW) ", line)]
        wires = [re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line) for line in lines if line not in header]
        kept = [wire for wire in wires if wire.strip() not in removed[net]] + segments
        found = len(wires) + len(segments) - len(kept)
        if found != len(removed[net]):
            sys.exit(f"grid_probe.py: {net}: {found} of {len(removed[net])} segments to take out are in the layout")
        wiring = [f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire.strip()}" for index, wire in enumerate(kept)]
        body = body[:head.start()] + "\n".join(header + wiring) + " ;" + body[head.end():].lstrip(" ")
    layout = layout[:start.end()] + body.rstrip("\n") + "\n" + layout[end.start():]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(layout)
    print(f"grid_probe.py: {len(needed)} via definitions added, written to {args.out}")


if __name__ == "__main__":
    main()

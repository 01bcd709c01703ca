#!/usr/bin/env python3
# =============================================================================
# check_spares.py: spare clusters, their reach, mix and ties
# =============================================================================

import argparse
import math
import os
import re
import statistics
import sys
import tomllib
import traceback
from collections import Counter, defaultdict
from pathlib import Path

from layout import CELL_LEFS, MACRO_LEFS

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
TIE = re.compile(r"^TIE(LO|HI)")

# Cells of one cluster, as flow/eco_spares.tcl builds it
PLANNED_MIX = {
    "TIELOx1_ASAP7_75t_L": 1,
    "INVx1_ASAP7_75t_L":   2,
    "INVx4_ASAP7_75t_L":   1,
    "BUFx2_ASAP7_75t_L":   1,
    "BUFx4_ASAP7_75t_L":   1,
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L":  2,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "XOR2x1_ASAP7_75t_L":  1,
    "SDFHx1_ASAP7_75t_L":  2,
}
REACH = 20.0
SHOWN = 10


class SpareError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF and DEF reading
# -----------------------------------------------------------------------------

def read_lefs(platform):
    """Masters as {name: (width, height, {pin: (direction, use)})}."""
    masters = {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = Path(platform) / "lef" / name
        if not path.is_file():
            raise SpareError(f"missing LEF {path}")
        text = path.read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise SpareError(f"{path}: no SIZE for {macro}")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            masters[macro] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise SpareError(f"{path}: no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    for statement in statements:
        if not statement.startswith("-"):
            raise SpareError(f"{path}: cannot read {name} entry '{statement[:60]}'")
    if len(statements) != int(match.group(1)):
        raise SpareError(f"{path}: {len(statements)} {name} read, the header announces {match.group(1)}")
    return statements


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


def read_def(path):
    """Components as {name: (master, x, y, orient) or (master,)}, nets as {name: [(instance, pin)]}."""
    path = Path(path)
    if not path.is_file():
        raise SpareError(f"missing DEF {path}")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SpareError(f"{path}: no UNITS line")
    dbu = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            raise SpareError(f"{path}: cannot read component '{statement[:60]}'")
        placement = PLACEMENT.search(statement)
        if placement:
            components[words[1]] = (words[2], int(placement.group(2)) / dbu, int(placement.group(3)) / dbu,
                                    placement.group(4))
        elif {"PLACED", "FIXED", "COVER"} & set(words):
            raise SpareError(f"{path}: cannot read the placement of '{statement[:60]}'")
        else:
            components[words[1]] = (words[2],)

    nets = {}
    for statement in section(text, "NETS", path):
        name_match = re.match(r"-\s+(\S+)", statement)
        position = name_match.end()
        pins = []
        while True:
            connection = CONNECTION.match(statement, position)
            if not connection:
                break
            pins.append((connection.group(1), connection.group(2)))
            position = connection.end()
        rest = statement[position:].strip()
        if rest and not rest.startswith("+"):
            raise SpareError(f"{path}: cannot read net '{statement[:60]}'")
        nets[name_match.group(1)] = pins
    return components, nets


def centre(component, masters, path):
    master, x, y, orient = component
    if master not in masters:
        raise SpareError(f"{path}: no LEF for master {master}")
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def parse_mix(text):
    mix = {}
    for entry in text.split(","):
        master, _, count = entry.strip().partition("=")
        if not master or not count.isdigit():
            raise SpareError(f"cannot read mix entry '{entry}', expected MASTER=COUNT")
        mix[master] = int(count)
    return mix


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Finds the spare cells (spare_<cluster>_<index>) of a layout and checks that every register "
                    "has a cluster within reach, that each cluster holds the planned cells, and that spare inputs "
                    "are tied and outputs open.")
    parser.add_argument("design", help="placed or routed DEF, with its NETS section")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="platform folder with lef/ (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--distance", type=float, default=REACH,
                        help="largest Euclidean distance in um from a register's centre to the centre of the "
                             "nearest cluster, taken as the mean of its cells' centres (default %(default)s)")
    parser.add_argument("--mix", help="cells of a cluster as MASTER=COUNT,..., tie cell included "
                                      "(default the table in this script)")
    parser.add_argument("--plan", help="plan of a metal-only fix (TOML with [patch] connect): the spare cells "
                                       "that it connects are used, and the others must stay spare")
    arguments = parser.parse_args()

    print(f"check_spares: design {arguments.design}")
    try:
        planned = parse_mix(arguments.mix) if arguments.mix else PLANNED_MIX
        masters = read_lefs(arguments.platform)
        components, nets = read_def(arguments.design)
        spares, registers = defaultdict(list), []
        for name, component in components.items():
            spare = SPARE.match(name)
            if spare:
                spares[int(spare.group(1))].append(name)
            elif REGISTER.match(component[0]):
                registers.append(name)
        for name in [name for names in spares.values() for name in names] + registers:
            if len(components[name]) > 1 and components[name][0] not in masters:
                raise SpareError(f"no LEF for master {components[name][0]} of {name}")
        planned_use = set()
        if arguments.plan:
            plan = tomllib.loads(Path(arguments.plan).read_text())
            planned_use = {instance for instance, _, _ in plan["patch"]["connect"] if SPARE.match(instance)}
    except (SpareError, OSError, ValueError, KeyError) as error:
        print(f"check_spares: ERROR, {error}")
        return 2

    failures = []
    count = sum(len(names) for names in spares.values())
    print(f"check_spares: {len(components)} components, {len(registers)} registers, "
          f"{count} spare cells in {len(spares)} clusters")
    if not spares:
        print("check_spares: FAIL, no spare cells named spare_<cluster>_<index>")
        return 1

    # placement
    unplaced = [name for names in spares.values() for name in names if len(components[name]) == 1]
    unplaced += [name for name in registers if len(components[name]) == 1]
    if unplaced:
        failures.append(f"{len(unplaced)} spares or registers unplaced, {', '.join(unplaced[:SHOWN])}")

    # mix
    print()
    print("Each cluster is compared with the planned cells.")
    print(f"{'master':<22} {'a_cluster':>9} {'planned':>7} {'found':>6}")
    found = Counter(components[name][0] for names in spares.values() for name in names)
    for master in sorted(set(planned) | set(found)):
        print(f"{master:<22} {planned.get(master, 0):>9} {planned.get(master, 0) * len(spares):>7} {found[master]:>6}")
    odd = []
    for cluster, names in sorted(spares.items()):
        if Counter(components[name][0] for name in names) != Counter(planned):
            odd.append(cluster)
    if odd:
        failures.append(f"{len(odd)} clusters differ from the planned mix, clusters {odd[:SHOWN]}")

    # ties and open outputs; a cell with any input off a tie or an output in
    # use is a used spare
    pins_on = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_on[instance, pin].append(net)
    untied, driven, used = defaultdict(list), defaultdict(list), set()
    for names in spares.values():
        for name in names:
            master = components[name][0]
            if TIE.match(master):
                continue
            for pin, (direction, use) in masters[master][2].items():
                if use in ("POWER", "GROUND"):
                    continue
                on = pins_on.get((name, pin), [])
                if direction == "INPUT":
                    drivers = [(instance, other) for net in on for instance, other in nets[net]
                               if (instance, other) != (name, pin) and instance in components
                               and TIE.match(components[instance][0])]
                    if len(on) != 1 or not drivers:
                        untied[name].append(f"{name}/{pin}")
                elif direction == "OUTPUT":
                    if any(len(nets[net]) > 1 for net in on):
                        driven[name].append(f"{name}/{pin}")
            if name in untied or name in driven:
                used.add(name)
    unplanned = sorted(used - planned_use)
    missing = sorted(planned_use - used)
    loose_in = [pin for name in unplanned for pin in untied.get(name, [])]
    loose_out = [pin for name in unplanned for pin in driven.get(name, [])]
    if loose_in:
        failures.append(f"{len(loose_in)} spare inputs not on a tie cell's net, {', '.join(loose_in[:SHOWN])}")
    if loose_out:
        failures.append(f"{len(loose_out)} spare outputs connected, {', '.join(loose_out[:SHOWN])}")
    if missing:
        failures.append(f"{len(missing)} spare cells that the fix names are not in use, {', '.join(missing[:SHOWN])}")
    if used:
        print()
        print("Spare cells in use by the fix, and what their clusters keep.")
        print(f"{'cluster':<8} {'used':<40} {'left':>5}")
        for cluster in sorted({int(SPARE.match(name).group(1)) for name in used}):
            names = sorted(name for name in used if int(SPARE.match(name).group(1)) == cluster)
            label = ", ".join(f"{name} {components[name][0].split('_')[0]}" for name in names)
            print(f"{cluster:<8} {label:<40} {len(spares[cluster]) - 1 - len(names):>5}")
    left = count - len(spares) - len(used)

    # reach
    centres, spread = {}, 0.0
    for cluster, names in spares.items():
        points = [centre(components[name], masters, arguments.design) for name in names
                  if len(components[name]) > 1 and name not in used]
        if points:
            centres[cluster] = (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))
            spread = max(spread, max(math.dist(point, centres[cluster]) for point in points))
    worst, worst_register, worst_cluster = 0.0, None, None
    far = 0
    for name in registers:
        if len(components[name]) == 1 or not centres:
            continue
        point = centre(components[name], masters, arguments.design)
        cluster, distance = min(((cluster, math.dist(point, where)) for cluster, where in centres.items()),
                                key=lambda entry: entry[1])
        if distance > arguments.distance:
            far += 1
        if distance > worst:
            worst, worst_register, worst_cluster = distance, (name, point), cluster
    if far:
        failures.append(f"{far} registers farther than {arguments.distance:g} um from every cluster")

    # pitch
    neighbours = []
    for cluster, where in centres.items():
        others = [math.dist(where, other) for key, other in centres.items() if key != cluster]
        if others:
            neighbours.append(min(others))

    print()
    print("Cluster centres are the mean of their cells' centres, distances are Euclidean.")
    print(f"{'figure':<38} {'value':>14}")
    if neighbours:
        print(f"{'pitch, median to nearest cluster (um)':<38} {statistics.median(neighbours):>14.2f}")
        print(f"{'nearest cluster, min to max (um)':<38} {f'{min(neighbours):.2f} to {max(neighbours):.2f}':>14}")
    print(f"{'cell to its cluster centre, max (um)':<38} {spread:>14.2f}")
    print(f"{'register to nearest cluster, max (um)':<38} {worst:>14.2f}")
    print(f"{'registers beyond ' + format(arguments.distance, 'g') + ' um':<38} {far:>14}")
    if worst_register:
        name, (x, y) = worst_register
        cx, cy = centres[worst_cluster]
        print(f"check_spares: farthest register {name} at ({x:.2f}, {y:.2f}), "
              f"cluster {worst_cluster} at ({cx:.2f}, {cy:.2f}), {worst:.2f} um")

    for failure in failures:
        print(f"check_spares: {failure}")
    print(f"check_spares: {'FAIL' if failures else 'PASS'}, {count} spare cells in {len(spares)} clusters, "
          f"{len(used)} in use, {left} logic cells and flops left, "
          f"farthest register {worst:.2f} um against {arguments.distance:g}")
    return 1 if failures else 0


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_spares: ERROR, the script crashed")
        sys.exit(2)

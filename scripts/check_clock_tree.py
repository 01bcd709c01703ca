#!/usr/bin/env python3
# =============================================================================
# check_clock_tree.py: insertion delay and skew at three corners
# =============================================================================

import argparse
import fnmatch
import math
import os
import re
import statistics
import subprocess
import sys
import traceback
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_tree.tcl")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "hclk")

# Targets for clk at SS, in ps
INSERTION_MIN = 300.0
INSERTION_MAX = 350.0
SKEW_MAX = 80.0

# Cells that pass a clock on, by master name, with their output pin
PASSING = ((re.compile(r"^ICG"), "GCLK"), (re.compile(r"^(BUF|HB|INV)"), "Y"))
SHOWN = 10


class ClockError(Exception):
    pass


def run_corners(arguments, work):
    processes = {}
    for corner in CORNERS:
        environment = dict(os.environ, PLATFORM_DIR=arguments.platform, CLOCK_DEF=arguments.design,
                           CLOCK_SDC=arguments.sdc, CLOCK_SPEF=arguments.spef or "", CLOCK_CORNER=corner,
                           CLOCK_OUT=str(work / f"arrivals_{corner}.txt"))
        (work / f"arrivals_{corner}.txt").unlink(missing_ok=True)
        log = (work / f"clock_tree_{corner}.log").open("w")
        processes[corner] = (subprocess.Popen([arguments.openroad, "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                              env=environment, stdout=log, stderr=subprocess.STDOUT), log)
    for corner, (process, log) in processes.items():
        status = process.wait()
        log.close()
        if status != 0:
            tail = (work / f"clock_tree_{corner}.log").read_text().splitlines()[-5:]
            raise ClockError(f"timing run at {corner} ended with exit {status}: " + " | ".join(tail))


def read_arrivals(path):
    header, pins = {}, []
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[-1] != "# end":
        raise ClockError(f"{path} is missing or incomplete")
    for line in lines[:-1]:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        words = line.split()
        try:
            clock, kind, pin, master, early, late = words
            early, late = float(early), float(late)
            pins.append((clock, kind, pin, master, (early + late) / 2, early, late))
        except ValueError:
            raise ClockError(f"{path}: cannot read '{line}'")
        if not all(math.isfinite(value) for value in pins[-1][4:]):
            raise ClockError(f"{path}: no clock arrives at {pin}")
    if "missing" in header:
        raise ClockError(f"{path}: the SDC defines no {header['missing']}")
    return header, pins


def read_branch(path, pattern):
    """Register and SRAM pins that the branch buffers matching pattern reach through buffers,
    inverters and clock gates, named as the timer names them."""
    path = Path(path)
    text = path.read_text()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not components or not nets:
        raise ClockError(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if words:
            if len(words) < 3 or words[0] != "-":
                raise ClockError(f"{path}: cannot read component '{statement.strip()[:60]}'")
            masters[words[1].replace("\\", "")] = words[2]
    net_of, pins_on = {}, {}
    for statement in nets.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            if statement.strip():
                raise ClockError(f"{path}: cannot read net '{statement.strip()[:60]}'")
            continue
        pins = [(instance.replace("\\", ""), pin)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement[:statement.find("+")]
                                                if "+" in statement else statement)
                if instance != "PIN"]
        pins_on[name.group(1)] = pins
        for pin in pins:
            net_of[pin] = name.group(1)

    buffers = sorted(name for name in masters if fnmatch.fnmatchcase(name, pattern))
    sinks, seen = set(), set()
    stack = [(buffer, "Y") for buffer in buffers]
    while stack:
        instance, output = stack.pop()
        net = net_of.get((instance, output))
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in pins_on[net]:
            if (load, pin) == (instance, output):
                continue
            passing = [name for rule, name in PASSING if rule.match(masters.get(load, ""))]
            if passing and pin != passing[0]:
                stack.append((load, passing[0]))
            elif not passing:
                sinks.add(f"{load}/{pin}")
    return buffers, sinks


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def branch_report(table, buffers, branch_pins, pattern):
    """Prints the sinks of the branch buffers as a group at each corner and returns their count at SS."""
    print()
    print(f"check_clock_tree: early branch {pattern}, buffers found {len(buffers)}")
    if not buffers:
        print(f"check_clock_tree: no instance matches {pattern}")
    print("The early branch's sinks are shown apart, with their offset from the mean arrival of all clk sinks.")
    print(f"{'clock':<6} {'corner':<6} {'sinks':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8} "
          f"{'tree_min_ps':>11} {'tree_max_ps':>11} {'offset_ps':>18}")
    found = 0
    for corner in CORNERS:
        registers, srams = table["clk", corner]
        everything = registers + srams
        group = [pin for pin in everything if pin[2] in branch_pins]
        if corner == "SS":
            found = len(group)
        if not group:
            print(f"{'clk':<6} {corner:<6} {0:>6}")
            continue
        overall = statistics.fmean(pin[4] for pin in everything)
        low, mean, high = summary([pin[4] for pin in group])
        earliest, latest = min(pin[5] for pin in group), max(pin[6] for pin in group)
        print(f"{'clk':<6} {corner:<6} {len(group):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} "
              f"{earliest:>11.1f} {latest:>11.1f} {low - overall:>+8.1f} to {high - overall:>+6.1f}")
    registers, srams = table["clk", "SS"]
    timed = {pin[2] for pin in registers + srams}
    untimed = sorted(pin for pin in branch_pins if pin not in timed)
    if untimed:
        print(f"check_clock_tree: {len(untimed)} pins behind the branch are no clk sink at SS, "
              f"{', '.join(untimed[:SHOWN])}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--design", required=True, help="placed or routed DEF")
    parser.add_argument("--sdc", help="constraints, needed unless --arrivals is given")
    parser.add_argument("--spef", help="parasitics, in place of extraction")
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--branch", help="instance pattern of clock branch buffers whose sinks are reported apart")
    parser.add_argument("--every-sink", action="store_true",
                        help="every clk sink at SS, not only their mean, must lie in the insertion delay window")
    parser.add_argument("--arrivals", help="arrivals of an earlier run judged again, from PREFIX_<corner>.txt")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"check_clock_tree: design {arguments.design}")
    try:
        for path in (arguments.design, arguments.sdc, arguments.spef):
            if path and not Path(path).is_file():
                raise ClockError(f"missing input {path}")
        prefix = work / "arrivals"
        if arguments.arrivals:
            prefix = Path(arguments.arrivals)
            print(f"check_clock_tree: arrivals read from {prefix}_<corner>.txt, the design is not timed again")
        elif not arguments.sdc:
            raise ClockError("no constraints given")
        else:
            run_corners(arguments, work)
        results = {corner: read_arrivals(Path(f"{prefix}_{corner}.txt")) for corner in CORNERS}
        buffers, branch_pins = read_branch(arguments.design, arguments.branch) if arguments.branch else ([], set())
        table = {}
        for corner, (_, pins) in results.items():
            for clock in CLOCKS:
                registers = [pin for pin in pins if pin[0] == clock and pin[1] == "register"]
                if not registers:
                    raise ClockError(f"no register clock pin on {clock} at {corner}")
                table[clock, corner] = (registers, [pin for pin in pins if pin[0] == clock and pin[1] == "sram"])
    except (ClockError, OSError) as error:
        print(f"check_clock_tree: ERROR, {error}")
        return 2

    parasitics = results["SS"][0].get("parasitics", "unknown")
    print(f"check_clock_tree: parasitics {parasitics}")
    if "estimated" in parasitics:
        print("check_clock_tree: the design is not routed, so every figure below rests on estimated wires")
    print("check_clock_tree: rising-edge arrival at the register and SRAM clock pins, from an ideal edge at")
    print("check_clock_tree: the clock pin, without port driver or on-chip variation. A clock gate's conditional")
    print("check_clock_tree: arcs give each sink an early and a late arrival: min, mean, max and skew are taken")
    print("check_clock_tree: midway between them, and the tree paths are the earliest early and latest late.")

    print()
    print(f"{'clock':<6} {'corner':<6} {'sinks':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8} {'skew_ps':>8} "
          f"{'tree_min_ps':>11} {'tree_max_ps':>11}")
    for (clock, corner), (registers, srams) in table.items():
        sinks = registers + srams
        low, mean, high = summary([pin[4] for pin in sinks])
        earliest, latest = min(pin[5] for pin in sinks), max(pin[6] for pin in sinks)
        print(f"{clock:<6} {corner:<6} {len(sinks):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {high - low:>8.1f} "
              f"{earliest:>11.1f} {latest:>11.1f}")

    print()
    print("The SRAM clock pins are listed apart, with their offset from the registers' mean arrival.")
    print(f"{'clock':<6} {'corner':<6} {'pins':>9} {'min_ps':>8} {'max_ps':>8} {'offset_ps':>18}")
    for (clock, corner), (registers, srams) in table.items():
        if srams:
            mean = statistics.fmean(pin[4] for pin in registers)
            low, _, high = summary([pin[4] for pin in srams])
            print(f"{clock:<6} {corner:<6} {len(srams):>9} {low:>8.1f} {high:>8.1f} "
                  f"{low - mean:>+8.1f} to {high - mean:>+6.1f}")

    registers, srams = table["clk", "SS"]
    sinks = registers + srams
    earliest, latest = min(sinks, key=lambda pin: pin[4]), max(sinks, key=lambda pin: pin[4])
    print()
    print(f"check_clock_tree: clk at SS earliest {earliest[4]:.1f} ps at {earliest[2]}")
    print(f"check_clock_tree: clk at SS latest   {latest[4]:.1f} ps at {latest[2]}")

    # The chip balances its copies to the mean arrival, so the insertion
    # delay target applies to the mean.
    low, mean, high = summary([pin[4] for pin in sinks])
    targets = [("insertion delay, mean", f"{INSERTION_MIN:.0f} to {INSERTION_MAX:.0f} ps", f"{mean:>7.1f} ps",
                INSERTION_MIN <= mean <= INSERTION_MAX),
               ("skew", f"at most {SKEW_MAX:.0f} ps", f"{high - low:>7.1f} ps", high - low <= SKEW_MAX)]

    if arguments.branch:
        found = branch_report(table, buffers, branch_pins, arguments.branch)
        targets.append(("early branch", "sinks found", f"{found:>7} sinks", found > 0))
    if arguments.every_sink:
        outside = [pin for pin in sinks if not INSERTION_MIN <= pin[4] <= INSERTION_MAX]
        print()
        print(f"check_clock_tree: {len(outside)} of {len(sinks)} clk sinks at SS lie outside "
              f"{INSERTION_MIN:.0f} to {INSERTION_MAX:.0f} ps")
        for pin in sorted(outside, key=lambda pin: -max(INSERTION_MIN - pin[4], pin[4] - INSERTION_MAX))[:SHOWN]:
            print(f"check_clock_tree: {pin[4]:.1f} ps at {pin[2]}")
        targets += [("insertion delay, min", f"at least {INSERTION_MIN:.0f} ps", f"{low:>7.1f} ps",
                     low >= INSERTION_MIN),
                    ("insertion delay, max", f"at most {INSERTION_MAX:.0f} ps", f"{high:>7.1f} ps",
                     high <= INSERTION_MAX)]
    print()
    print(f"{'clk at SS':<22} {'target':<14} {'measured':>10}")
    for name, target, value, met in targets:
        print(f"{name:<22} {target:<14} {value}  {'met' if met else 'missed'}")
    missed = sum(not met for *_, met in targets)
    print(f"check_clock_tree: {'FAIL' if missed else 'PASS'}, {missed} of {len(targets)} targets missed")
    return 1 if missed else 0


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_clock_tree: ERROR, the script crashed")
        sys.exit(2)

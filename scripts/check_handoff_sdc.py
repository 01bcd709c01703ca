#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py: written SDC against the session that wrote it
# =============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_timing.tcl")

# write_sdc keeps four decimals, so both sessions must agree to the last one.
SLACK_TOLERANCE_PS = 0.001
TOTAL_TOLERANCE_PS = 0.01

SOURCED = re.compile(r"^\s*source\b")
FILE_NAME = re.compile(r"""(^|[\s{\["'])(/|~|\.\./)""")

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([-0-9.]+) ")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)$")
PORT_DELAY = re.compile(r"^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{?(\w+)\}?\](.*) "
                        r"\[get_ports \{([^}]*)\}\]$")
PORT_NAMES = re.compile(r"\[get_ports \{([^}]*)\}\]")

# Written figures keep four decimals.
LIMIT_TOLERANCE_PS = 0.001


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Written file
# -----------------------------------------------------------------------------

def foreign_lines(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not any(line.startswith("create_clock") for line in lines):
        raise Unreadable(f"{path}: no clock, not a written SDC")
    return [(number, line) for number, line in enumerate(lines, 1) if SOURCED.search(line) or FILE_NAME.search(line)]


# -----------------------------------------------------------------------------
# Written file against the level's limits
# -----------------------------------------------------------------------------

def read_limits(path):
    try:
        with open(path, "rb") as handle:
            timing = tomllib.load(handle).get("timing", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not timing.get("clock") or not timing.get("port"):
        raise Unreadable(f"{path}: no clocks or ports under timing")
    return timing


def first_entry(entries, name, mode, keys):
    for entry in entries:
        if fnmatch.fnmatchcase(name, entry.get("name", "")) and mode in entry.get("modes", []):
            for key in keys:
                if key in entry:
                    return entry, key
    return None, None


def written_constraints(path):
    """Clocks with period and uncertainties, the port delays and the input ports of a written SDC"""
    clocks, delays, inputs = {}, {}, set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := CLOCK.match(line):
            clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
            clocks[match.group(1)]["ports"] = " ".join(PORT_NAMES.findall(line)).split()
        elif match := UNCERTAINTY.match(line):
            clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
        elif line.startswith("set_driving_cell"):
            inputs.update(" ".join(PORT_NAMES.findall(line)).split())
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = PORT_DELAY.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot parse {line[:100]!r}")
            direction, value, clock, options, names = match.groups()
            options = options.split()
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            for port in names.split():
                for side in sides:
                    delays.setdefault((port, direction, clock), {})[side] = float(value)
    return clocks, delays, inputs


def limit_differences(path, mode, limits):
    """Clock and port figures of one mode's written SDC that differ from the limits, and the count checked"""
    clocks, delays, inputs = written_constraints(path)
    found = []
    if not clocks:
        raise Unreadable(f"{path}: no clock")

    # Clocks
    clock_ports = set()
    for name, figures in sorted(clocks.items()):
        clock_ports.update(port for names in figures.get("ports", []) for port in names.split())
        entry, _ = first_entry(limits["clock"], name, mode, ["period_ns"])
        if entry is None:
            found.append(f"clock {name} has no period in the limits")
            continue
        hold, setup = entry.get("uncertainty_ns", [None, None])
        for key, expected in (("period", entry["period_ns"]), ("setup", setup), ("hold", hold)):
            if expected is None:
                continue
            if key not in figures:
                found.append(f"clock {name}: no {key if key == 'period' else key + ' uncertainty'}")
            elif abs(figures[key] - 1000 * expected) > LIMIT_TOLERANCE_PS:
                found.append(f"clock {name}: {key} {figures[key]:g} ps, limits {1000 * expected:g} ps")
    for entry in limits["clock"]:
        if mode in entry.get("modes", []) and not re.search(r"[*?\[]", entry["name"]) and entry["name"] not in clocks:
            found.append(f"clock {entry['name']} of the limits is not created")

    # Port delays, budgets in ns or in percent of the delay's clock period.
    # The inputs are the ports with a driving cell, the outputs those with a
    # delay to them.
    outputs = {port for port, direction, _ in delays if direction == "output"}
    ports = sorted((inputs | outputs) - clock_ports)
    for port in ports:
        direction = "input" if port in inputs else "output"
        entry, key = first_entry(limits["port"], port, mode, [f"{direction}_ns", f"{direction}_pct"])
        written = {clock: sides for (name, side, clock), sides in delays.items() if name == port and side == direction}
        if entry is None:
            found += [f"{port}: {direction} delay against {clock}, which the limits do not give" for clock in written]
            continue
        if not written:
            found.append(f"{port}: no {direction} delay, limits {entry[key]} ({key})")
        for clock, sides in sorted(written.items()):
            if "period" not in clocks.get(clock, {}):
                found.append(f"{port}: {direction} delay against {clock}, which is not created")
                continue
            scale = 1000 if key.endswith("_ns") else clocks[clock]["period"] / 100
            for index, side in enumerate(("min", "max")):
                expected = entry[key][index] * scale
                if side not in sides:
                    found.append(f"{port}: no {side} {direction} delay, limits {expected:g} ps")
                elif abs(sides[side] - expected) > LIMIT_TOLERANCE_PS:
                    found.append(f"{port}: {side} {direction} delay {sides[side]:g} ps against {clock}, "
                                 f"limits {expected:g} ps")
    return found, len(clocks), len(ports)


# -----------------------------------------------------------------------------
# Timing summaries
# -----------------------------------------------------------------------------

# A slack in ps, or a word such as untimed or constant_0
def state(word):
    try:
        return float(word)
    except ValueError:
        if not re.fullmatch(r"[a-z]+(_[01])?", word):
            raise
        return word


def read_summary(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "# end":
        raise Unreadable(f"{path}: incomplete")
    figures = {}
    for number, line in enumerate(lines[:-1], 1):
        if line.startswith("#"):
            continue
        try:
            kind, name, side, count, worst, total = line.split()
            figures[(kind, name, side)] = (int(count), state(worst), float(total))
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse {line!r}")
    if not any(key[0] == "group" for key in figures):
        raise Unreadable(f"{path}: no path group")
    return figures


def reload(arguments, sdc, out):
    out.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_LIBS=arguments.libs, HANDOFF_NETLIST=arguments.netlist,
                       HANDOFF_SPEF=arguments.spef, HANDOFF_SDC=str(sdc), SUMMARY_OUT=str(out))
    log = out.with_suffix(".log")
    with log.open("w") as handle:
        status = subprocess.run([arguments.sta, "-no_splash", "-exit", "-threads", str(arguments.threads), str(SCRIPT)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = " | ".join(log.read_text().splitlines()[-3:])
        raise Unreadable(f"timing with {sdc} ended with exit {status}: {tail}")
    return read_summary(out)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def differences(written, reloaded):
    found = []
    for key in sorted(set(written) | set(reloaded)):
        label = " ".join(key)
        if key not in written or key not in reloaded:
            found.append(f"{label}: only in the {'writing' if key in written else 'fresh'} session")
            continue
        (count, worst, total), (count_again, worst_again, total_again) = written[key], reloaded[key]
        if count != count_again:
            found.append(f"{label}: {count} endpoints, then {count_again}")
        elif isinstance(worst, str) or isinstance(worst_again, str):
            if worst != worst_again:
                found.append(f"{label}: {shown(worst)}, then {shown(worst_again)}")
        elif abs(worst - worst_again) > SLACK_TOLERANCE_PS:
            found.append(f"{label}: worst slack {worst:.4f}, then {worst_again:.4f} ps")
        elif abs(total - total_again) > TOTAL_TOLERANCE_PS:
            found.append(f"{label}: slack sum {total:.4f}, then {total_again:.4f} ps")
    return found


def shown(value):
    return value.replace("_", " ") if isinstance(value, str) else f"slack {value:.4f} ps"


def clock_rows(mode, written, reloaded):
    rows = []
    for key in sorted(key for key in written if key[0] == "group"):
        again = reloaded.get(key, (0, "-", 0.0))
        figures = [f"{value:.2f}" if not isinstance(value, str) else value for value in (written[key][1], again[1])]
        rows.append((mode, key[1], "setup" if key[2] == "max" else "hold", str(written[key][0]), str(again[0]), *figures))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Time each written SDC in a fresh session and compare.")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "SDC", "SUMMARY"),
                        help="a mode, its written SDC and the writing session's summary")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limits", help="sign-off limits whose clocks and port budgets each SDC must carry")
    arguments = parser.parse_args()

    failures = 0
    rows = []
    try:
        for path in (arguments.netlist, arguments.spef, *arguments.libs.split()):
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: no such file")
        arguments.work.mkdir(parents=True, exist_ok=True)
        limits = read_limits(arguments.limits) if arguments.limits else None
        for mode, sdc, summary in arguments.mode:
            sdc = Path(sdc)
            for number, line in foreign_lines(sdc):
                failures += 1
                print(f"{mode}: {sdc}:{number} sources or names a file: {line.strip()[:100]}")
            if limits is not None:
                found, clocks, ports = limit_differences(sdc, mode, limits)
                failures += len(found)
                for line in found[:20]:
                    print(f"{mode}: against {arguments.limits}: {line}")
                if len(found) > 20:
                    print(f"{mode}: {len(found) - 20} more differences from the limits")
                print(f"{mode}: {clocks} clocks and {ports} ports checked against {arguments.limits}, "
                      f"{len(found)} differ")
            written = read_summary(Path(summary))
            reloaded = reload(arguments, sdc, arguments.work / f"{sdc.stem}_reloaded.txt")
            found = differences(written, reloaded)
            failures += len(found)
            for line in found[:20]:
                print(f"{mode}: {line}")
            if len(found) > 20:
                print(f"{mode}: {len(found) - 20} more differences")
            rows += clock_rows(mode, written, reloaded)
    except Unreadable as error:
        print(f"check_handoff_sdc: {error}", file=sys.stderr)
        return 2

    header = ("mode", "group", "check", "endpoints", "again", "worst_ps", "again_ps")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"\n{failures} difference{'s' if failures > 1 else ''}" if failures
          else "\nevery written SDC times as the session that wrote it")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py: written SDC against the session that wrote it
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_timing.tcl")

# write_sdc keeps four decimals, so both sessions must agree to the last one.
SLACK_TOLERANCE_PS = 0.001
TOTAL_TOLERANCE_PS = 0.01

SOURCED = re.compile(r"^\s*source\b")
FILE_NAME = re.compile(r"""(^|[\s{\["'])(/|~|\.\./)""")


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
    arguments = parser.parse_args()

    failures = 0
    rows = []
    try:
        for path in (arguments.netlist, arguments.spef, *arguments.libs.split()):
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: no such file")
        arguments.work.mkdir(parents=True, exist_ok=True)
        for mode, sdc, summary in arguments.mode:
            sdc = Path(sdc)
            for number, line in foreign_lines(sdc):
                failures += 1
                print(f"{mode}: {sdc}:{number} sources or names a file: {line.strip()[:100]}")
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

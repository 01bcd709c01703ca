#!/usr/bin/env python3
# =============================================================================
# power_groups.py: power of a layout at TT, by group
# =============================================================================

"""Splits the per-instance power of the power check (power/instances.tsv)
into memories, registers by unit, logic, buffers and the clock tree. The
instance names and the clock network come from the layout's netlist. The
macro power of the limits file, which the check adds to each macro but
does not write in the table, is a group of its own, so the groups add up
to the check's power_mw.

The release 1.2 layout of the 1.0 GHz level, rebuilt from commit 88e6797,
also holds the cells of its two ECOs. The release 1.1 patch adds its cone
gates under their synthesized names with the prefix eco_, which count as
logic, and isolation buffers (eco_iso_N), which count as repair buffers.
Its repair cells take the same prefix. The release 1.2 fix rewires two
spare cells, which then count as logic."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_PCT = 0.5

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

KIT_CELL = re.compile(r"^([A-Z][A-Za-z0-9_]*?)x(\d*p)?\d+[A-Za-z]*_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
CLOCK_GATE = ("ICG",)
BUFFER = ("BUF", "HB")
INVERTER = ("INV", "CKINV")
TIE = ("TIEHI", "TIELO")

MACRO_GROUPS = {
    "fakeregfile_32x46": "bulk-delay files",
    "fakeram_256x64":    "tap stores",
}


def cell_kind(cell):
    if cell in MACRO_GROUPS:
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    match = KIT_CELL.match(cell)
    if not match:
        return None
    family = match.group(1)
    if family.startswith(TIE):
        return "tie"
    if family.startswith(CLOCK_GATE):
        return "clock gate"
    if family.startswith(SEQUENTIAL):
        return "register"
    if family.startswith(INVERTER) or family.startswith(BUFFER):
        return "buffer"
    return "logic"


# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

UNITS = ["u_lane", "u_window", "u_output", "u_taps", "u_bulk_delay", "u_input", "u_tap_store",
         "u_regs", "u_cdc", "u_ahb", "sync"]

LANE = re.compile(r"^phase\[\d+\]\.lane\[\d+\]\.u_lane\.")
UNIT = re.compile(r"^(u_[a-z_]+)\.")
SYNC = re.compile(r"^u_sync_(reset|hreset)\.")
SYNTHESIZED = re.compile(r"^(eco_)?_\d+_$")
SPARE = re.compile(r"^spare_\d+_\d+$")
CLOCK_NAMES = re.compile(r"^(eco_)?(clkbuf|clk_port|clkload|eco_clk|cts_)")
HOLD = re.compile(r"^(eco_)?hold\d+$")
PORT = re.compile(r"^(eco_)?(input|output)\d+$")
REPAIR = re.compile(r"^(eco_)?(rebuffer|split|wire|place|load_slew|max_cap|max_length|fanout|remap)\d+$")
ISOLATION = re.compile(r"^eco_iso_\d+$")

GROUPS = ["bulk-delay files", "tap stores", "macro allowance (limits)",
          *(f"registers, {unit}" for unit in UNITS), "registers, synthesis names",
          "data-path logic", "repair buffers", "clock buffers and gates",
          "hold buffers", "port buffers", "tie cells", "spare cells", "fill, tap and decap"]


def register_unit(name):
    if LANE.match(name):
        return "u_lane"
    if SYNC.match(name):
        return "sync"
    if SYNTHESIZED.match(name):
        return "synthesis names"
    match = UNIT.match(name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return None


def group_of(name, cell, clock_cells, spares_used):
    """The group of one instance, or None where no rule takes it."""
    kind = cell_kind(cell)
    if kind is None:
        return None
    if kind == "macro":
        return MACRO_GROUPS[cell]
    if kind == "physical":
        return "fill, tap and decap"
    if SPARE.match(name):
        return "data-path logic" if name in spares_used else "spare cells"
    if kind == "tie":
        return "tie cells"
    if kind == "clock gate" or name in clock_cells or (kind == "buffer" and CLOCK_NAMES.match(name)):
        return "clock buffers and gates"
    if kind == "register":
        unit = register_unit(name)
        return f"registers, {unit}" if unit else None
    if kind == "buffer":
        if HOLD.match(name):
            return "hold buffers"
        if PORT.match(name):
            return "port buffers"
        # The ECO's isolation buffers keep its new loads off the release's
        # nets, as the repair's split buffers do
        if REPAIR.match(name) or ISOLATION.match(name):
            return "repair buffers"
        # Inverters that synthesis mapped, or inside a unit, are logic
        if SYNTHESIZED.match(name) or UNIT.match(name) or LANE.match(name):
            return "data-path logic" if cell.startswith(INVERTER) else "repair buffers"
        return None
    if SYNTHESIZED.match(name) or REPAIR.match(name) or UNIT.match(name) or LANE.match(name):
        return "data-path logic"
    return None


def clock_network(netlist, ports):
    """Buffers and inverters driven from the clock ports, through clock gates."""
    cells = set()
    frontier = [port for port in ports if port in netlist.ports]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, _ in netlist.loads.get(net, []):
            kind = cell_kind(netlist.instances[name].cell)
            if kind == "buffer" and pin == "A" or kind == "clock gate" and pin == "CLK":
                cells.add(name)
                frontier += [bit for output in ("Y", "GCLK") for bit in netlist.instances[name].pins.get(output, [])]
    return cells


def spares_in_use(netlist):
    """Spare cells with an input off the tie nets of the spare clusters."""
    tied = {net for name, instance in netlist.instances.items()
            if SPARE.match(name) and cell_kind(instance.cell) == "tie"
            for nets in instance.pins.values() for net in nets}
    return {name for name, instance in netlist.instances.items()
            if SPARE.match(name) and any(net not in tied for pin, nets in instance.pins.items()
                                         if netlist.is_input(instance, pin) for net in nets)}


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    lines = Path(path).read_text().split("\n")
    if lines[-1] != "":
        fail(f"{path}: the last line is not complete, the file is truncated")
    header = lines[0].split("\t")
    if header != COLUMNS:
        fail(f"{path}: columns {header}, expected {COLUMNS}")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} appears twice")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-9) + 1e-12:
            fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def macro_allowance(limits, rows):
    """mW that the check adds to every copy of each macro named in power.macro_mw."""
    table = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})
    copies = {master: sum(cell == master for cell, _ in rows.values()) for master in table}
    return sum(table[master] * copies[master] for master in table), copies, table


def read_report(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    report = json.loads(Path(path).read_text())
    checks = report.get("checks", {})
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in report.get("figures", {}).items()}
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path}: no power_mw figure; the power check did not pass")
    drops = [item for item in checks.get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
    return figures, drops


def print_report(figures, drops):
    parts = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    print("  ".join(f"{name} {figures[name]:.3f}" for name in parts if name in figures))
    for item in drops:
        print(f"{item['name']:<10} {item['status']:<5} {item['text']}")
    if not drops:
        print("no drop per rail in the report; the ir check did not run")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off or probe run")
    parser.add_argument("--netlist", required=True, help="the layout's netlist (txps.v)")
    parser.add_argument("--limits", default="signoff/txps_1200.limits.toml")
    parser.add_argument("--report", help="report.json of the same run, for its power_mw")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    arguments = parser.parse_args()

    rows = read_table(arguments.instances)
    if arguments.report:
        figures, drops = read_report(arguments.report)
    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        fail(str(error))

    # The table also holds the layout's physical cells, which the netlist lacks
    missing = sorted(set(netlist.instances) - set(rows))
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in the table, e.g. {missing[0]}")
    strangers = sorted(name for name, (cell, _) in rows.items()
                       if name not in netlist.instances and cell_kind(cell) != "physical")
    if strangers:
        fail(f"{len(strangers)} instances of the table are not in the netlist, e.g. {strangers[0]}")
    changed = sorted(name for name, instance in netlist.instances.items() if rows[name][0] != instance.cell)
    if changed:
        fail(f"{len(changed)} instances have another cell in the netlist, e.g. {changed[0]}")

    clock_cells = clock_network(netlist, arguments.clocks)
    spares_used = spares_in_use(netlist)
    milliwatts = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    unmatched = []
    for name, (cell, watts) in rows.items():
        group = group_of(name, cell, clock_cells, spares_used)
        if group is None:
            unmatched.append(f"{name} ({cell})")
            continue
        milliwatts[group] += watts[3] * 1e3
        counts[group] += 1
    if unmatched:
        for line in unmatched[:20]:
            print(f"power_groups: no group for {line}", file=sys.stderr)
        fail(f"{len(unmatched)} instances match no rule")

    allowance, copies, table = macro_allowance(arguments.limits, rows)
    milliwatts["macro allowance (limits)"] = allowance

    total = sum(milliwatts.values())
    table_total = sum(watts[3] for _, watts in rows.values()) * 1e3
    leakage = sum(watts[2] for _, watts in rows.values()) * 1e3

    print(f"{'group':<30} {'mW':>9} {'share':>7} {'cells':>8}")
    print(f"{'-' * 30} {'-' * 9} {'-' * 7} {'-' * 8}")
    for group in GROUPS:
        if counts[group] or milliwatts[group]:
            cells = counts[group] if counts[group] else "-"
            print(f"{group:<30} {milliwatts[group]:>9.3f} {100 * milliwatts[group] / total:>6.1f}% {cells:>8}")
    print(f"{'-' * 30} {'-' * 9} {'-' * 7} {'-' * 8}")
    print(f"{'sum of groups':<30} {total:>9.3f} {100.0:>6.1f}% {len(rows):>8}")
    print()
    print(f"table {table_total:.3f} mW (leakage {leakage:.3f} mW), macro allowance {allowance:.3f} mW: "
          + ", ".join(f"{copies[master]} x {table[master]} mW {master}" for master in table))
    print(f"clock network traced from {', '.join(arguments.clocks)}: {len(clock_cells)} buffers, inverters and gates")
    eco = [watts[3] for name, (_, watts) in rows.items() if name.startswith("eco_")]
    if eco or spares_used:
        print(f"ECO cells (eco_*) {len(eco)}, {sum(eco) * 1e3:.3f} mW, within the groups above; "
              f"spare cells in use {len(spares_used)}" + (f" ({', '.join(sorted(spares_used))})" if spares_used else ""))
    for name, (cell, watts) in sorted(rows.items()):
        if cell in MACRO_GROUPS:
            print(f"{name:<40} {cell:<18} {watts[3] * 1e3:>7.3f} mW from Liberty")

    if arguments.report:
        print()
        print_report(figures, drops)
        reported = figures["power_mw"]
        difference = total - reported
        percent = 100 * difference / reported
        print(f"report power_mw {reported:.3f}, groups {total:.3f}, difference {difference:+.3f} mW ({percent:+.3f}%)")
        if abs(percent) > TOLERANCE_PCT:
            print(f"power_groups: the groups differ from the report by more than {TOLERANCE_PCT}%", file=sys.stderr)
            sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# sync_hold.py: setup and hold between abutted copies on the sync bus
# =============================================================================

import argparse
import fnmatch
import sys
import tomllib

from check_liberty import Unreadable, lookup, read_liberty


# -----------------------------------------------------------------------------
# Sync pins of a view
# -----------------------------------------------------------------------------

def view_pins(path):
    library = read_liberty(path)
    templates = {group.args: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args] = group
        elif group.kind == "bus":
            for pin in group.groups:
                if pin.kind == "pin":
                    pin.attributes = {**group.attributes, **pin.attributes}
                    pins[pin.args] = pin
    return templates, pins


def arcs(pin, clock, kind):
    return [timing for timing in pin.groups if timing.kind == "timing"
            and timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == kind]


def table(timing, kind, path, pin):
    for group in timing.groups:
        if group.kind == kind:
            return group
    raise Unreadable(f"{path}: pin {pin} has no {kind} table")


# -----------------------------------------------------------------------------
# Margin of one pair
# -----------------------------------------------------------------------------

# Earliest clock-to-output of sync_out into the neighbour's sync_in, less the
# hold requirement there, for a rising and a falling bit, in ps. The clock
# pin is taken at zero slew, as in the Liberty agreement check.
def pair_margin(path, templates, pins, suffix, clock):
    out_name, in_name = f"sync_out_{suffix}", f"sync_in_{suffix}"
    for name in (out_name, in_name):
        if name not in pins:
            raise Unreadable(f"{path}: no pin {name}")
    driver, receiver = pins[out_name], pins[in_name]

    # The view folds the macro's own output wire into the pin capacitance, and
    # the neighbour's input pin is the whole load at abutment.
    load = float(driver.attributes.get("capacitance", 0.0)) + float(receiver.attributes.get("capacitance", 0.0))

    # The timing model writes the early clock-to-output in the groups that
    # carry an sdf_cond.
    early = [timing for timing in arcs(driver, clock, "rising_edge") if "sdf_cond" in timing.attributes]
    holds = arcs(receiver, clock, "hold_rising")
    if not early or not holds:
        raise Unreadable(f"{path}: {out_name} has {len(early)} early clock arcs, {in_name} {len(holds)} hold arcs")

    output = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "total_output_net_capacitance": load}
    figures = {}
    for edge in ("rise", "fall"):
        delay, slew = None, None
        for timing in early:
            value = lookup(table(timing, f"cell_{edge}", path, out_name), templates, output)
            if delay is None or value < delay:
                delay = value
                slew = lookup(table(timing, f"{edge}_transition", path, out_name), templates, output)
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": slew}
        hold = max(lookup(table(timing, f"{edge}_constraint", path, in_name), templates, point) for timing in holds)
        figures[edge] = (delay, hold, delay - hold)
    return load, figures


# Latest clock-to-output of sync_out and the setup requirement of the
# neighbour's sync_in at the slew that it gets, for a rising and a falling
# bit, in ps. Both count from the clock pin at zero slew.
def pair_setup(path, templates, pins, suffix, clock):
    driver, receiver = pins[f"sync_out_{suffix}"], pins[f"sync_in_{suffix}"]
    load = float(driver.attributes.get("capacitance", 0.0)) + float(receiver.attributes.get("capacitance", 0.0))
    late = [timing for timing in arcs(driver, clock, "rising_edge") if "sdf_cond" not in timing.attributes]
    setups = arcs(receiver, clock, "setup_rising")
    if not late or not setups:
        raise Unreadable(f"{path}: sync_out_{suffix} has {len(late)} late clock arcs, "
                         f"sync_in_{suffix} {len(setups)} setup arcs")

    output = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "total_output_net_capacitance": load}
    figures = {}
    for edge in ("rise", "fall"):
        delay, slew = None, None
        for timing in late:
            value = lookup(table(timing, f"cell_{edge}", path, f"sync_out_{suffix}"), templates, output)
            if delay is None or value > delay:
                delay = value
                slew = lookup(table(timing, f"{edge}_transition", path, f"sync_out_{suffix}"), templates, output)
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": slew}
        setup = max(lookup(table(timing, f"{edge}_constraint", path, f"sync_in_{suffix}"), templates, point)
                    for timing in setups)
        figures[edge] = (delay, setup)
    return load, figures


# -----------------------------------------------------------------------------
# Period, budgets and clock arrival
# -----------------------------------------------------------------------------

def read_limits(path, clock):
    """Period, setup and hold uncertainty and the two sync budgets of the level, in ps"""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    timing = limits.get("timing", {})
    found = [entry for entry in timing.get("clock", []) if entry.get("name") == clock
             and "func" in entry.get("modes", [])]
    if not found or "period_ns" not in found[0] or len(found[0].get("uncertainty_ns", [])) != 2:
        raise Unreadable(f"{path}: no functional period and uncertainty of {clock}")
    hold_uncertainty, setup_uncertainty = found[0]["uncertainty_ns"]

    def budget(port, key):
        for entry in timing.get("port", []):
            if fnmatch.fnmatchcase(port, entry.get("name", "")) and "func" in entry.get("modes", []) and key in entry:
                return round(1000 * entry[key][1], 3)
        raise Unreadable(f"{path}: no functional {key} of {port}")

    return {"period": round(1000 * found[0]["period_ns"], 3),
            "setup_uncertainty": round(1000 * setup_uncertainty, 3),
            "hold_uncertainty": round(1000 * hold_uncertainty, 3),
            "out_budget": budget("sync_out_frame", "output_ns"),
            "in_budget": budget("sync_in_frame", "input_ns")}


def mean_arrival(path, corner, clock):
    """Mean insertion delay of the clock at one corner, from the views' insertion table"""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 6 and fields[:2] == [corner, clock]:
            try:
                return float(fields[3])
            except ValueError:
                raise Unreadable(f"{path}: cannot parse {line.strip()!r}")
    raise Unreadable(f"{path}: no insertion delay of {clock} at {corner}")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if column > 1 else str(cell).ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


def setup_report(arguments, views, limits):
    """Prints the setup table of the setup corner and returns its failures"""
    corner = arguments.setup_corner
    if corner not in views:
        raise Unreadable(f"no {corner} view for the setup check")
    path, templates, pins, suffixes = views[corner]
    mean = mean_arrival(arguments.insertion, corner, arguments.clock)
    period, uncertainty = limits["period"], limits["setup_uncertainty"]
    out_limit = period - limits["out_budget"] - uncertainty
    in_limit = period - limits["in_budget"] - uncertainty
    path_limit = period - uncertainty

    # The top's late derate reaches the clock-to-output arc but not the
    # setup arc, which is a check and no cell delay.
    rows = []
    failures = 0
    worst = {}
    for suffix in suffixes:
        load, figures = pair_setup(path, templates, pins, suffix, arguments.clock)
        for edge, (delay, setup) in figures.items():
            derated = arguments.late_derate * delay
            parts = {"lower": derated - mean, "upper": setup + mean, "path": derated + setup}
            failed = [name for name, limit in (("lower", out_limit), ("upper", in_limit), ("path", path_limit))
                      if parts[name] > limit]
            failures += len(failed)
            rows.append((suffix, edge, f"{load:.2f}", f"{delay:.1f}", f"{derated:.1f}", f"{setup:.1f}",
                         f"{parts['lower']:.1f}", f"{parts['upper']:.1f}", f"{parts['path']:.1f}",
                         "FAIL " + ", ".join(failed) if failed else "ok"))
            for name, value in parts.items():
                if name not in worst or value > worst[name][0]:
                    worst[name] = (value, suffix, edge)

    print(f"Setup across the abutment at {corner}: {arguments.clock} {period:g} ps, sync budgets "
          f"{limits['out_budget']:g} ps out and {limits['in_budget']:g} ps in, uncertainty {uncertainty:g} ps, "
          f"mean arrival {mean:.1f} ps, late derate {arguments.late_derate}")
    print_table(("pair", "edge", "load_fF", "clk_to_out_ps", "derated_ps", "setup_ps",
                 "lower_part_ps", "upper_part_ps", "path_ps", "result"), rows)
    print()
    for name, label, limit, rule in (("lower", "lower copy, register to sync_out", out_limit, "T - B - U"),
                                     ("upper", "upper copy, sync_in to register", in_limit, "T - B - U"),
                                     ("path", "both copies, the whole path", path_limit, "T - U")):
        value, suffix, edge = worst[name]
        print(f"{corner}: {label} {value:.1f} ps of {limit:g} ps ({rule}), {limit - value:+.1f} ps ({suffix} {edge})")
    print(f"{corner}: both parts together may take {out_limit + in_limit:g} ps of the {path_limit:g} ps\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the sync bus between abutted copies.")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits, for the period and budgets")
    parser.add_argument("--insertion", required=True, help="insertion delay table of the views")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--early-derate", type=float, default=1.0,
                        help="early cell derate that the top applies to the views' arcs")
    parser.add_argument("--late-derate", type=float, default=1.0,
                        help="late cell derate that the top applies to the views' arcs")
    arguments = parser.parse_args()

    rows = []
    worst = {}
    try:
        limits = read_limits(arguments.limits, arguments.clock)
        views = {}
        for corner, path in arguments.view:
            templates, pins = view_pins(path)
            suffixes = sorted(name[len("sync_out_"):] for name in pins if name.startswith("sync_out_"))
            if not suffixes:
                raise Unreadable(f"{path}: no sync_out pin")
            views[corner] = (path, templates, pins, suffixes)
            for suffix in suffixes:
                load, figures = pair_margin(path, templates, pins, suffix, arguments.clock)
                for edge, (delay, hold, margin) in figures.items():
                    derated = arguments.early_derate * delay - hold
                    rows.append((corner, suffix, edge, load, delay, hold, margin, derated))
                    for key, value in (((corner, "plain"), margin), ((corner, "derated"), derated)):
                        if key not in worst or value < worst[key][0]:
                            worst[key] = (value, suffix, edge)
        if arguments.hold_corner not in views:
            raise Unreadable(f"no {arguments.hold_corner} view for the hold check")
        failures = setup_report(arguments, views, limits)
    except Unreadable as error:
        print(f"sync_hold: {error}", file=sys.stderr)
        return 2

    # The derate reaches only the clock-to-output, since the hold requirement
    # is a check and no cell delay.
    print("Hold across the abutment")
    print(f"{'corner':<6} {'pair':<8} {'edge':<4} {'load_fF':>7} {'clk_to_out_ps':>13} {'hold_ps':>8} "
          f"{'margin_ps':>9} {'derated_ps':>10}")
    for corner, suffix, edge, load, delay, hold, margin, derated in rows:
        print(f"{corner:<6} {suffix:<8} {edge:<4} {load:>7.2f} {delay:>13.1f} {hold:>8.1f} {margin:>9.1f} {derated:>10.1f}")
    print()
    for corner, _ in arguments.view:
        margin, suffix, edge = worst[(corner, "plain")]
        derated, derated_suffix, derated_edge = worst[(corner, "derated")]
        verb = "may lag" if margin >= 0 else "must lead"
        print(f"{corner}: the upper copy's {arguments.clock} {verb} the lower copy's by at most {abs(margin):.1f} ps "
              f"({suffix} {edge}), {derated:.1f} ps with the early derate {arguments.early_derate} "
              f"({derated_suffix} {derated_edge})")

    # Between copies with the same arrival the chip's own hold check still
    # takes off the hold uncertainty.
    derated = worst[(arguments.hold_corner, "derated")][0]
    if derated < limits["hold_uncertainty"]:
        failures += 1
        print(f"{arguments.hold_corner}: FAIL, the derated hold margin {derated:.1f} ps is below the hold "
              f"uncertainty of {limits['hold_uncertainty']:g} ps")

    print(f"\n{failures} failure{'s' if failures != 1 else ''} on the sync bus" if failures
          else "\nthe sync bus meets setup and hold between abutted copies")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

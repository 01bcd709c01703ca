#!/usr/bin/env python3
# =============================================================================
# sync_hold.py: hold margin between abutted copies on the sync bus
# =============================================================================

import argparse
import sys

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


def main():
    parser = argparse.ArgumentParser(description="Hold margin of the sync bus between abutted copies.")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--early-derate", type=float, default=1.0,
                        help="early cell derate that the top applies to the views' arcs")
    arguments = parser.parse_args()

    rows = []
    worst = {}
    try:
        for corner, path in arguments.view:
            templates, pins = view_pins(path)
            suffixes = sorted(name[len("sync_out_"):] for name in pins if name.startswith("sync_out_"))
            if not suffixes:
                raise Unreadable(f"{path}: no sync_out pin")
            for suffix in suffixes:
                load, figures = pair_margin(path, templates, pins, suffix, arguments.clock)
                for edge, (delay, hold, margin) in figures.items():
                    derated = arguments.early_derate * delay - hold
                    rows.append((corner, suffix, edge, load, delay, hold, margin, derated))
                    for key, value in (((corner, "plain"), margin), ((corner, "derated"), derated)):
                        if key not in worst or value < worst[key][0]:
                            worst[key] = (value, suffix, edge)
    except Unreadable as error:
        print(f"sync_hold: {error}", file=sys.stderr)
        return 2

    # The derate reaches only the clock-to-output, since the hold requirement
    # is a check and no cell delay.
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
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# check_liberty.py: Liberty views against the macro's own timing
# =============================================================================

import argparse
import bisect
import re
import sys

TOLERANCE_PS = 10.0
TOLERANCE_SHARE = 0.03

KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "out", "falling_edge": "out",
    "min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max",
}
CHECKS = ("setup", "hold", "out_max", "out_min", "tree_min", "tree_max")
EDGES = {"cell_rise": "rise", "cell_fall": "fall"}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


TOKEN = re.compile(r"""
    \s*(?:
      (?P<open>(?P<gname>\w+)\s*\((?P<gargs>[^()]*)\)\s*\{)
    | (?P<close>\})
    | (?P<simple>(?P<sname>\w+)\s*:\s*(?P<svalue>"[^"]*"|[^;]*?)\s*;)
    | (?P<complex>(?P<cname>\w+)\s*\((?P<cargs>[^;]*)\)\s*;?)
    )""", re.VERBOSE)


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"\\\s*\n", "", text)
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}: cannot parse near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("gname"), match.group("gargs").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("sname")] = match.group("svalue").strip('"')
        else:
            stack[-1].attributes[match.group("cname")] = match.group("cargs")
    if len(stack) != 1 or not root.groups:
        raise Unreadable(f"{path}: unbalanced braces or no library")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def lookup(table, templates, point):
    if table.args == "scalar":
        return numbers(table.attributes.get("values", ""))[0]
    template = templates.get(table.args)
    if template is None:
        raise Unreadable(f"table template {table.args} is not defined")
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        values = table.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
        if variable not in point or values is None:
            raise Unreadable(f"table axis {variable} is not handled")
        axes.append((numbers(values), point[variable]))
    grid = numbers(table.attributes.get("values", ""))
    width = len(axes[1][0]) if len(axes) == 2 else 1
    if len(grid) != len(axes[0][0]) * width:
        raise Unreadable(f"table of template {table.args} has {len(grid)} values")

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    columns = weights(axes[1][0], axes[1][1]) if len(axes) == 2 else [(0, 1.0)]
    return sum(row_weight * column_weight * grid[row * width + column]
               for row, row_weight in weights(*axes[0]) for column, column_weight in columns)


# -----------------------------------------------------------------------------
# Figures of a view
# -----------------------------------------------------------------------------

def view_pins(path):
    """The view's table templates and the pins of its one cell"""
    library = read_liberty(path)
    templates = {group.args: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    pins = [group for group in cells[0].groups if group.kind == "pin"]
    for bus in cells[0].groups:
        if bus.kind == "bus":
            for pin in bus.groups:
                if pin.kind == "pin":
                    pin.attributes = {**bus.attributes, **pin.attributes}
                    pins.append(pin)
    return templates, pins


def view_figures(path, templates, pins, point):
    """{(port, clock or edge, kind): ps} of the view at one point"""
    data_slew, clock_slew, load = point
    figures = {}
    for pin in pins:
        # The view folds the wire inside the macro into the output pin's
        # capacitance, and its tables index the total on the net.
        own = float(pin.attributes.get("capacitance", 0.0)) if pin.attributes.get("direction") == "output" else 0.0
        lookup_point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                        "input_net_transition": clock_slew, "total_output_net_capacitance": own + load}
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = KINDS.get(timing.attributes.get("timing_type", "combinational"))
            if kind is None:
                continue
            tables = [table for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                raise Unreadable(f"{path}: pin {pin.args} has a {kind} arc without tables")

            # A clock tree arc gives each edge of the clock at the pin.
            if kind.startswith("tree"):
                for table in tables:
                    if table.kind in EDGES:
                        figures[(pin.args, EDGES[table.kind], kind)] = lookup(table, templates, lookup_point)
                continue

            values = [lookup(table, templates, lookup_point) for table in tables]
            # The timing model writes the early clock-to-output in the groups
            # that carry an sdf_cond, and the late one in the others.
            if kind == "out":
                kind, value, worse = ("out_min", min(values), min) if "sdf_cond" in timing.attributes \
                    else ("out_max", max(values), max)
            else:
                value, worse = max(values), max
            key = (pin.args, timing.attributes.get("related_pin", ""), kind)
            figures[key] = worse(figures[key], value) if key in figures else value
    return figures


def timing_figures(path):
    """{point: {(port, clock or edge, kind): ps}} of the flat timing"""
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            data_slew, clock_slew, load, port, clock, kind, value = fields
            point = (float(data_slew), float(clock_slew), float(load))
            figures.setdefault(point, {})[(port, clock, kind)] = float(value)
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not figures:
        raise Unreadable(f"{path}: no ports")
    return figures


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def point_name(point):
    data_slew, clock_slew, load = point
    return f"in {data_slew:g} ps, clock {clock_slew:g} ps, {load:g} fF"


def compare(corner, liberty, timing, exempt):
    """Judges every point of a corner and prints the worst gap of each kind"""
    templates, pins = view_pins(liberty)
    failures = 0
    worst = {kind: None for kind in CHECKS}
    counts = {kind: 0 for kind in CHECKS}
    for point in sorted(timing):
        view = view_figures(liberty, templates, pins, point)
        flat = timing[point]
        # Exempt ports at the ideal point only, for the record
        for key in sorted(key for key in set(view) | set(flat) if key[0] in exempt and point == min(timing)):
            figures = [f"{side} {source[key]:.1f}" for side, source in (("view", view), ("timing", flat))
                       if key in source]
            print(f"{corner}: {key[0]} {key[2]} against {key[1]} exempt ({', '.join(figures)})")
        for key in sorted(key for key in set(view) | set(flat) if key[0] not in exempt):
            kind = key[2]
            if kind not in worst:
                raise Unreadable(f"{corner}: unknown check {kind}")
            counts[kind] += 1
            if key not in view or key not in flat:
                failures += 1
                side = "view" if key in view else "timing"
                print(f"{corner}: {key[0]} {kind} against {key[1]} only in the {side} at {point_name(point)}")
                continue
            gap = view[key] - flat[key]
            limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat[key]))
            if abs(gap) > limit:
                failures += 1
            if worst[kind] is None or abs(gap) - limit > worst[kind][0]:
                worst[kind] = (abs(gap) - limit, point, key, view[key], flat[key], gap, limit)

    rows = []
    for kind in CHECKS:
        if worst[kind] is None:
            failures += 1
            print(f"{corner}: no {kind} figure")
            rows.append((kind, counts[kind], "-", "-", "", "", "", "", "FAIL"))
            continue
        _, point, key, view_value, flat_value, gap, limit = worst[kind]
        rows.append((kind, counts[kind], f"{key[0]} ({key[1]})", point_name(point), f"{view_value:.1f}",
                     f"{flat_value:.1f}", f"{gap:+.1f}", f"{limit:.1f}", "FAIL" if abs(gap) > limit else "ok"))

    print(f"\nCorner {corner}, {len(timing)} points")
    header = ("check", "arcs", "worst", "point", "view_ps", "timing_ps", "gap_ps", "limit_ps", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare Liberty views with the flat timing of the macro.")
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "TIMING"),
                        help="a corner, its Liberty view and its port timing at each table point")
    parser.add_argument("--exempt", action="append", default=[], metavar="PORT",
                        help="a port under an exception that the view leaves out")
    arguments = parser.parse_args()

    failures = 0
    try:
        for corner, liberty, timing in arguments.view:
            failures += compare(corner, liberty, timing_figures(timing), set(arguments.exempt))
    except Unreadable as error:
        print(f"check_liberty: {error}", file=sys.stderr)
        return 2

    print(f"\n{failures} disagreement{'s' if failures > 1 else ''}" if failures else "\nall arcs agree at every point")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# clock_tree_arcs.py: measured clock tree arcs into a Liberty view
# =============================================================================

import argparse
import re
import sys

TEMPLATE = "clock_tree_transition"


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Measured arrivals
# -----------------------------------------------------------------------------

def read_arrivals(path):
    """{clock: {edge: [(slew, min, max)]}} from the table of flow/views.tcl"""
    arrivals = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        try:
            clock, edge, slew, early, late, _ = line.split()
            row = (float(slew), float(early), float(late))
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse {line.strip()!r}")
        if edge not in ("rise", "fall"):
            raise Unreadable(f"{path}:{number}: edge {edge!r}")
        arrivals.setdefault(clock, {}).setdefault(edge, []).append(row)

    slews = None
    for clock, edges in arrivals.items():
        for edge, rows in edges.items():
            rows.sort()
            if slews is None:
                slews = [row[0] for row in rows]
            elif [row[0] for row in rows] != slews:
                raise Unreadable(f"{path}: {clock} {edge} has other transitions than the rest")
        if set(edges) != {"rise", "fall"}:
            raise Unreadable(f"{path}: {clock} lacks an edge")
    if not arrivals:
        raise Unreadable(f"{path}: no arrivals")
    return arrivals, slews


# -----------------------------------------------------------------------------
# Liberty text
# -----------------------------------------------------------------------------

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Unreadable("unbalanced braces")


def without_tree_arcs(text):
    """The text less every timing group of type min or max_clock_tree_path"""
    pieces = []
    position = 0
    for match in re.finditer(r"\n[ \t]*timing\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        if re.search(r"timing_type\s*:\s*\"?(min|max)_clock_tree_path", text[match.start():end]):
            pieces.append(text[position:match.start()])
            position = end
    pieces.append(text[position:])
    return "".join(pieces)


def numbers(values):
    return ",".join(f"{value:.2f}" for value in values)


def tree_arcs(edges, indent):
    """The min and max clock tree path groups of one clock pin"""
    lines = []
    for kind, column in (("min", 1), ("max", 2)):
        lines += [f"{indent}timing() {{",
                  f"{indent}  timing_sense : positive_unate;",
                  f"{indent}  timing_type : {kind}_clock_tree_path;"]
        for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            lines += [f"{indent}  {table}({TEMPLATE}) {{",
                      f"{indent}    values(\"{numbers(row[column] for row in edges[edge])}\");",
                      f"{indent}  }}"]
        lines.append(f"{indent}}}")
    return "\n".join(lines) + "\n"


def edit(text, arrivals, slews, source):
    # Every pin that had clock tree arcs must get new ones.
    for pin in re.finditer(r"\n[ \t]*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        group = text[pin.start():group_end(text, pin.start())]
        if "_clock_tree_path" in group and pin.group(1) not in arrivals:
            raise Unreadable(f"no arrivals of {pin.group(1)}, which has clock tree arcs")
    text = without_tree_arcs(text)

    # Table template, ahead of the first cell
    cell = re.search(r"\n[ \t]*cell\s*\(", text)
    if not cell:
        raise Unreadable("no cell")
    template = (f"\n  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : input_net_transition;\n"
                f"    index_1(\"{numbers(slews)}\");\n"
                f"  }}")
    text = text[:cell.start()] + template + text[cell.start():]

    # Arcs, last in each clock pin
    for clock, edges in arrivals.items():
        pin = re.search(rf"\n([ \t]*)pin\s*\(\s*\"?{re.escape(clock)}\"?\s*\)\s*\{{", text)
        if not pin:
            raise Unreadable(f"no pin {clock}")
        end = group_end(text, pin.start())
        closing = text.rindex("}", 0, end)
        line_start = text.rindex("\n", 0, closing) + 1
        text = text[:line_start] + tree_arcs(edges, pin.group(1) + "  ") + text[line_start:]

    # Note of the edit, below the first line
    first = text.index("\n") + 1
    note = (f"/* min_clock_tree_path and max_clock_tree_path of {' and '.join(sorted(arrivals))}: "
            f"written by scripts/clock_tree_arcs.py from {source}, the earliest and latest arrival "
            f"of each edge at the register and SRAM clock pins (flow/views.tcl) */\n")
    return text[:first] + note + text[first:]


def main():
    parser = argparse.ArgumentParser(description="Put measured clock tree arcs into a Liberty view.")
    parser.add_argument("model", help="Liberty view as the timer wrote it")
    parser.add_argument("arrivals", help="clock tree arrivals of flow/views.tcl")
    parser.add_argument("output", help="Liberty view to write")
    arguments = parser.parse_args()

    try:
        arrivals, slews = read_arrivals(arguments.arrivals)
        try:
            with open(arguments.model) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{arguments.model}: {error.strerror}")
        text = edit(text, arrivals, slews, arguments.arrivals)
    except Unreadable as error:
        print(f"clock_tree_arcs: {error}", file=sys.stderr)
        return 2

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

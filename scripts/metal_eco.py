# =============================================================================
# metal_eco.py: spare-cell patch and wiring splice of a metal-only ECO
# =============================================================================

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from layout import CELL_LEFS, MACRO_LEFS


class EcoError(Exception):
    pass


# Default wire widths of the technology LEF, in DEF units
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef_pins(platform):
    """Signal pin rectangles, in microns, as {master: (width, height, {pin: [(layer, box)]})}."""
    masters = {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = Path(platform) / "lef" / name
        if not path.is_file():
            raise EcoError(f"missing LEF {path}")
        text = path.read_text()
        for master, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                shapes, layer = [], None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in words[1:5])))
                    elif words[:1] == ["POLYGON"]:
                        raise EcoError(f"{master} {pin}: polygon pins are not read")
                pins[pin] = shapes
            masters[master] = (float(size.group(1)), float(size.group(2)), pins) if size else (0.0, 0.0, pins)
    return masters


def via_layers(platform, def_text):
    """Metal layers that each via joins, bottom first, with its shapes where the technology LEF gives them."""
    layers = {}
    tech = (Path(platform) / "lef" / CELL_LEFS[0]).read_text()
    for via, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", tech, re.S | re.M):
        shapes, layer = {}, None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[layer] = tuple(round(1000 * float(value)) for value in words[1:5])
        metals = tuple(name for name in shapes if name.startswith("M") or name == "Pad")
        layers[via] = Via(metals, shapes)
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if vias:
        for line in vias.group(1).splitlines():
            found = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
            if found:
                layers[found.group(1)] = Via((found.group(2), found.group(3)), {})
    return layers


class Via:
    def __init__(self, metals, shapes):
        self.metals = metals
        self.shapes = shapes


def transform(box, orient, width, height, x0, y0):
    """A master's box, placed at (x0, y0) in DEF units with the given orientation."""
    x1, y1, x2, y2 = box
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    else:
        raise EcoError(f"orientation {orient} is not handled")
    xs = sorted(round(x0 + 1000 * x) for x, _ in points)
    ys = sorted(round(y0 + 1000 * y) for _, y in points)
    return (xs[0], ys[0], xs[1], ys[1])


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Def:
    """The text of a DEF, with its components and the blocks of its NETS section."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        head_end = self.text.index("\n", start + 1)
        self.before = self.text[:start + 1]
        self.nets_line = self.text[start + 1:head_end]
        self.after = self.text[end:]
        body = self.text[head_end:end]
        self.order = []
        self.nets = {}
        for block in re.split(r"\n(?=    - )", body):
            block = block.strip("\n")
            if not block.strip():
                continue
            name = block.split()[1]
            self.order.append(name)
            self.nets[name] = block
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", self.components_text(), re.M):
            self.components[name] = (master, int(x), int(y), orient)

    def components_text(self):
        start = self.text.index("\nCOMPONENTS ")
        return self.text[start:self.text.index("\nEND COMPONENTS", start)]

    def write(self, path):
        lines = [self.before + f"NETS {len(self.order)} ;"]
        lines += [self.nets[name] for name in self.order]
        Path(path).write_text("\n".join(lines) + self.after)


def split_net(block):
    """Header words (name and connections) and routing elements of a net block."""
    text = " ".join(block.split())
    if not text.endswith(";"):
        raise EcoError(f"net block without ';': {text[:80]}")
    text = text[:-1].strip()
    parts = re.split(r" \+ ", text)
    header = parts[0]
    options, routing = [], ""
    for part in parts[1:]:
        if part.startswith("ROUTED "):
            routing = part[len("ROUTED "):]
        else:
            options.append(part)
    connections = re.findall(r"\( (\S+) (\S+) \)", header)
    name = header.split()[1]
    elements = [element.strip() for element in re.split(r" NEW ", routing)] if routing else []
    return name, connections, options, elements


def join_net(name, connections, options, elements):
    lines = []
    words = [f"    - {name}"] + [f"( {instance} {pin} )" for instance, pin in connections]
    line = ""
    for word in words:
        if line and len(line) + len(word) > 120:
            lines.append(line)
            line = "      " + word
        else:
            line = f"{line} {word}" if line else word
    tail = "".join(f" + {option}" for option in options)
    line += tail
    lines.append(line)
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
    lines[-1] += " ;"
    return "\n".join(lines)


ELEMENT = re.compile(r"^(\S+)(?: (TAPER|TAPERRULE \S+|STYLE \d+))? (.*)$")


class Element:
    """One path element of a regular route: a segment, a via or a patch."""

    def __init__(self, text, vias, widths):
        self.text = text
        found = ELEMENT.match(text)
        if not found:
            raise EcoError(f"route element not read: {text}")
        self.layer = found.group(1)
        rest = found.group(3)
        points = re.findall(r"\( (\S+) (\S+)(?: (\S+))? \)", rest.split(" RECT ")[0])
        tail = re.sub(r"\( [^)]* \)", "", rest.split(" RECT ")[0]).split()
        if not points:
            raise EcoError(f"route element without points: {text}")
        coords, last = [], None
        for x, y, _ in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            coords.append(last)
        self.points = coords
        self.via = None
        self.rect = None
        for word in tail:
            if word.startswith("MASK"):
                raise EcoError(f"masked routes are not handled: {text}")
            if word in vias:
                self.via = word
            else:
                raise EcoError(f"unknown word {word} in route element: {text}")
        if " RECT " in rest:
            values = [int(value) for value in re.findall(r"-?\d+", rest.split(" RECT ")[1])]
            x, y = coords[0]
            self.rect = (x + values[0], y + values[1], x + values[2], y + values[3])
        half = widths.get(self.layer, 18) // 2
        if self.via:
            via = vias[self.via]
            metals = via.metals
            self.metals = set(metals)
            x, y = coords[0]
            self.boxes = {}
            for metal in metals:
                if metal in via.shapes:
                    x1, y1, x2, y2 = via.shapes[metal]
                    self.boxes[metal] = (x + x1, y + y1, x + x2, y + y2)
                else:
                    self.boxes[metal] = (x - half, y - half, x + half, y + half)
            self.cut = f"V{metals[0][1:]}" if metals[0].startswith("M") else metals[0]
        elif self.rect:
            self.metals = {self.layer}
            self.boxes = {self.layer: self.rect}
            self.cut = None
        else:
            xs = [x for x, _ in coords]
            ys = [y for _, y in coords]
            self.metals = {self.layer}
            self.boxes = {self.layer: (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)}
            self.cut = None

    def layers(self):
        """Every layer that the element draws on."""
        found = set(self.metals)
        if self.cut:
            found.add(self.cut)
        return found

    def touches(self, other):
        for metal in self.metals & other.metals:
            if overlap(self.boxes[metal], other.boxes[metal]):
                return True
        return False

    def touches_box(self, layer, box):
        return layer in self.boxes and overlap(self.boxes[layer], box)


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def pin_boxes(design, masters, instance, pin):
    master, x, y, orient = design.components[instance]
    width, height, pins = masters[master]
    if pin not in pins:
        raise EcoError(f"{master} has no pin {pin}")
    return [(layer, transform(box, orient, width, height, x, y)) for layer, box in pins[pin]]


def cut_pin(design, masters, vias, widths, net, instance, pin, allowed, log):
    """Takes a pin off a net's wiring: the elements on it go, then the stubs that led only to it."""
    name, connections, options, texts = split_net(design.nets[net])
    elements = [Element(text, vias, widths) for text in texts]
    remaining = [connection for connection in connections if connection != (instance, pin)]
    if len(remaining) == len(connections):
        raise EcoError(f"{instance}/{pin} is not on {net}")
    anchors = [box for other, other_pin in remaining if other != "PIN"
               for box in pin_boxes(design, masters, other, other_pin)]
    cut = pin_boxes(design, masters, instance, pin)
    removed = [element for element in elements
               if any(element.touches_box(layer, box) for layer, box in cut)]
    if not removed:
        raise EcoError(f"no wiring of {net} reaches {instance}/{pin}")
    for element in removed:
        if not element.layers() <= allowed:
            raise EcoError(f"{net}: the wiring on {instance}/{pin} ({element.text}) is on a held layer")
        if any(element.touches_box(layer, box) for layer, box in anchors):
            raise EcoError(f"{net}: {element.text} reaches {instance}/{pin} and another pin")
    kept = [element for element in elements if element not in removed]

    # Stubs that now end in nothing, on the layers that may change, from the
    # cut outward. An element goes when the elements that it touches still
    # touch each other without it. A stub that lands on held wiring stays, so
    # that no held via is left with a bare landing.
    held = [element for element in elements if not element.layers() <= allowed]
    frontier = [element for element in kept if any(element.touches(gone) for gone in removed)]
    while frontier:
        element = frontier.pop()
        if element not in kept or not element.layers() <= allowed:
            continue
        if any(element.touches_box(layer, box) for layer, box in anchors):
            continue
        if any(element.touches(other) for other in held):
            continue
        neighbours = [other for other in kept if other is not element and element.touches(other)]
        rest = [other for other in kept if other is not element]
        if len(neighbours) > 1 and not joined(neighbours, rest):
            continue
        kept.remove(element)
        removed.append(element)
        frontier += neighbours
    log.append(f"cut {net} at {instance}/{pin}: {len(removed)} of {len(elements)} route elements removed, "
               f"layers {', '.join(sorted(set().union(*(element.layers() for element in removed))))}")
    design.nets[net] = join_net(name, remaining, options, [element.text for element in kept])


def joined(members, elements):
    """Whether the members lie in one connected group of the elements."""
    reach = {id(members[0])}
    stack = [members[0]]
    while stack:
        current = stack.pop()
        for other in elements:
            if id(other) not in reach and current.touches(other):
                reach.add(id(other))
                stack.append(other)
    return all(id(member) in reach for member in members)


def add_pin(design, net, instance, pin):
    name, connections, options, elements = split_net(design.nets[net])
    if (instance, pin) in connections:
        raise EcoError(f"{instance}/{pin} is already on {net}")
    design.nets[net] = join_net(name, connections + [(instance, pin)], options, elements)


def patch(args):
    plan = tomllib.loads(Path(args.plan).read_text())
    design = Def(args.start)
    masters = read_lef_pins(args.platform)
    vias = via_layers(args.platform, design.text)
    widths = WIDTHS
    allowed = set(plan["layers"]["may_change"])
    start_nets = dict(design.nets)
    log = [f"release before: {plan['function']['before']}", f"release after:  {plan['function']['after']}"]
    log += [f"mapping: {line}" for line in plan["function"]["mapping"]]

    # Pin index of the start
    pin_net = {}
    for net in design.order:
        _, connections, _, _ = split_net(design.nets[net])
        for connection in connections:
            pin_net[connection] = net

    # The start must be the netlist that the plan was written for
    for instance, expected in plan["expect"].items():
        if instance not in design.components:
            raise EcoError(f"{instance} is not in {args.start}")
        master = design.components[instance][0]
        if master != expected["master"]:
            raise EcoError(f"{instance} is {master}, the plan expects {expected['master']}")
        for pin, net in expected.get("pins", {}).items():
            found = pin_net.get((instance, pin))
            if found != net:
                raise EcoError(f"{instance}/{pin} is on {found}, the plan expects {net}")
        log.append(f"start: {instance} {master} " + " ".join(f"{pin}={net}" for pin, net in expected.get("pins", {}).items()))

    # Cuts, then new nets and new pins
    for instance, pin in plan["patch"]["cut"]:
        net = pin_net.get((instance, pin))
        if net is None:
            raise EcoError(f"{instance}/{pin} is on no net")
        cut_pin(design, masters, vias, widths, net, instance, pin, allowed, log)
        del pin_net[(instance, pin)]
    changed = set()
    for instance, pin, net in plan["patch"]["connect"]:
        if (instance, pin) in pin_net:
            raise EcoError(f"{instance}/{pin} is still on {pin_net[(instance, pin)]}")
        if instance not in design.components:
            raise EcoError(f"{instance} is not in {args.start}")
        if net not in design.nets:
            design.nets[net] = join_net(net, [], ["USE SIGNAL"], [])
            design.order.append(net)
            log.append(f"new net {net}")
        add_pin(design, net, instance, pin)
        pin_net[(instance, pin)] = net
        log.append(f"connect {instance}/{pin} to {net}")
        changed.add(net)

    # Reach of each spare cell that the patch uses to the other cells it joins
    for instance in sorted({instance for instance, _, _ in plan["patch"]["connect"] if instance.startswith("spare_")}):
        _, x, y, _ = design.components[instance]
        nets = {net for (other, _), net in pin_net.items() if other == instance}
        others = {other for (other, _), net in pin_net.items() if net in nets and other not in (instance, "PIN")}
        reach = max(((design.components[other][1] - x) ** 2 + (design.components[other][2] - y) ** 2) ** 0.5 / 1000
                    for other in others)
        log.append(f"spare {instance} ({design.components[instance][0]}, cluster {instance.split('_')[1]}) "
                   f"at ({x / 1000:.2f}, {y / 1000:.2f}) um, farthest cell on its nets {reach:.2f} um away")
    for net in design.order:
        if design.nets[net] != start_nets.get(net):
            changed.add(net)
    Path(args.changed).write_text("\n".join(sorted(changed)) + "\n")
    design.write(args.out)
    log.append(f"{len(changed)} nets change: {', '.join(sorted(changed))}")
    Path(args.report).write_text("\n".join(log) + "\n")
    print("\n".join(log))


# -----------------------------------------------------------------------------
# Scratch copy for the router
# -----------------------------------------------------------------------------

def special_text(element, widths):
    """A held route element in the form of special wiring."""
    if element.via:
        x, y = element.points[0]
        return f"{element.layer} 0 ( {x} {y} ) {element.via}"
    box = element.boxes[element.layer]
    if not element.rect and widths.get(element.layer) is None:
        raise EcoError(f"no width for {element.layer}")
    return f"RECT {element.layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"


def components(elements):
    """Groups of elements that touch, directly or through others."""
    groups, seen = [], set()
    for index in range(len(elements)):
        if index in seen:
            continue
        group, stack = [], [index]
        seen.add(index)
        while stack:
            current = stack.pop()
            group.append(elements[current])
            for other in range(len(elements)):
                if other not in seen and elements[current].touches(elements[other]):
                    seen.add(other)
                    stack.append(other)
        groups.append(group)
    return groups


def scratch(args):
    """Copy of the patched DEF for the router. All wiring that the patched nets keep becomes special wiring
    of the same nets, which the router neither moves nor reroutes. Each connected piece of it is stood in
    for by a cell whose one pin has a shape on every part of the piece in the layers that may change, and
    the pins that the piece already reaches leave the net, so that the router only adds the wire that joins
    new pins to the pieces."""
    plan = tomllib.loads(Path(args.plan).read_text())
    design = Def(args.patched)
    masters = read_lef_pins(args.platform)
    vias = via_layers(args.platform, design.text)
    allowed = set(plan["layers"]["may_change"]) - {"M1", "V1"}
    changed = Path(args.changed).read_text().split()
    specials, components_text, macros, routed = [], [], [], []
    for net in changed:
        name, connections, options, texts = split_net(design.nets[net])
        elements = [Element(text, vias, WIDTHS) for text in texts]
        reached = set()
        for instance, pin in connections:
            if instance == "PIN":
                raise EcoError(f"{net}: block pins on a patched net are not handled")
            boxes = pin_boxes(design, masters, instance, pin)
            if any(element.touches_box(layer, box) for element in elements for layer, box in boxes):
                reached.add((instance, pin))
        groups = components(elements)
        if len(groups) <= 1 and set(connections) == reached:
            # Only cut: nothing to route
            continue
        routed.append(net)
        for group in groups:
            boxes = [(metal, element.boxes[metal]) for element in group for metal in sorted(element.metals & allowed)]
            if not boxes:
                raise EcoError(f"{net}: a piece of kept wiring has nothing on M2 or M3")
            x0 = min(box[0] for _, box in boxes)
            y0 = min(box[1] for _, box in boxes)
            x1 = max(box[2] for _, box in boxes)
            y1 = max(box[3] for _, box in boxes)
            master = f"ECO_HELD_{len(macros)}"
            instance = f"eco_held_{len(macros)}"
            rects = "\n".join(f"      LAYER {metal} ;\n        RECT {(box[0] - x0) / 1000:.3f} {(box[1] - y0) / 1000:.3f} "
                              f"{(box[2] - x0) / 1000:.3f} {(box[3] - y0) / 1000:.3f} ;" for metal, box in boxes)
            macros.append(f"MACRO {master}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                          f"  SIZE {(x1 - x0) / 1000:.3f} BY {(y1 - y0) / 1000:.3f} ;\n"
                          f"  PIN P\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n{rects}\n    END\n  END P\n"
                          f"END {master}\n")
            components_text.append(f"    - {instance} {master} + FIXED ( {x0} {y0} ) N ;")
            connections = connections + [(instance, "P")]
        connections = [connection for connection in connections if connection not in reached]
        design.nets[net] = join_net(name, connections, options, [])
        if elements:
            parts = []
            for element in elements:
                text = special_text(element, WIDTHS)
                parts.append(("+ " if text.startswith("RECT") else "+ ROUTED ") + text)
            specials.append(f"    - {net} + USE SIGNAL\n      " + "\n      ".join(parts) + " ;")
    design.before = add_to_section(design.before, "SPECIALNETS", specials)
    design.before = add_to_section(design.before, "COMPONENTS", components_text)
    design.write(args.out)
    Path(args.route).write_text("".join(f"{net}\n" for net in routed))
    Path(args.lef).write_text("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n" + "\n".join(macros) + "\nEND LIBRARY\n")
    print(f"scratch: {len(specials)} patched nets keep their wiring as special wiring, {len(macros)} pieces stood in for")


def add_to_section(text, section, entries):
    found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise EcoError(f"the DEF has no {section} section")
    count = int(found.group(1)) + len(entries)
    body = f"{section} {count} ;\n{found.group(2)}" + "".join(entry + "\n" for entry in entries) + f"END {section}"
    return text[:found.start()] + body + text[found.end():]


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

def splice(args):
    plan = tomllib.loads(Path(args.plan).read_text())
    start = Def(args.start)
    patched = Def(args.patched)
    routed = Def(args.routed)
    vias = via_layers(args.platform, start.text)
    widths = WIDTHS
    allowed = set(plan["layers"]["may_change"])
    changed = Path(args.changed).read_text().split()
    report = []
    failures = []

    for net in Path(args.route).read_text().split():
        if net not in routed.nets:
            failures.append(f"{net} is missing from the routed DEF")
            continue
        _, _, _, added = split_net(routed.nets[net])
        _, wanted, options, kept = split_net(patched.nets[net])
        for text in added:
            if not Element(text, vias, widths).layers() <= allowed:
                failures.append(f"{net}: new wire {text} lies on a held layer")
        patched.nets[net] = join_net(net, wanted, options, kept + [text for text in added if text not in kept])
        report.append(f"{net}: {len(kept)} route elements kept, {len(added)} added")

    # Every element on a held layer is as it was, net by net
    layers_changed = Counter()
    rerouted = []
    for net in sorted(set(start.nets) | set(patched.nets)):
        if start.nets.get(net) == patched.nets.get(net):
            continue
        before = Counter(split_net(start.nets[net])[3]) if net in start.nets else Counter()
        after = Counter(split_net(patched.nets[net])[3]) if net in patched.nets else Counter()
        if before == after:
            continue
        rerouted.append(net)
        for text, count in (before - after).items():
            for layer in Element(text, vias, widths).layers():
                layers_changed[layer] += count
        for text, count in (after - before).items():
            for layer in Element(text, vias, widths).layers():
                layers_changed[layer] += count
    for layer in sorted(layers_changed):
        if layer not in allowed:
            failures.append(f"layer {layer} changes ({layers_changed[layer]} shapes), which the plan holds")
    extra = sorted(set(rerouted) - set(changed))
    if extra:
        failures.append(f"nets outside the patch changed: {', '.join(extra[:10])}")
    for net in changed:
        _, connections, _, elements = split_net(patched.nets[net])
        if len(connections) > 1 and not elements:
            failures.append(f"{net} has no wiring")
    report.append(f"nets rerouted: {len(rerouted)} ({', '.join(rerouted)})")
    report.append("route elements added or removed by layer: "
                  + ", ".join(f"{layer} {layers_changed[layer]}" for layer in sorted(layers_changed)))
    report.append("layers that change: " + ", ".join(sorted(layers_changed)))
    patched.write(args.out)
    report += [f"FAIL: {failure}" for failure in failures]
    report.append("splice: " + ("FAIL" if failures else "PASS"))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Wiring check
# -----------------------------------------------------------------------------

FAULT = re.compile(r"^(Open|DeadEnd|Ring|Joint|Short)\s+(\S+)\s+(\S+)\s+\(([-\d.]+), ([-\d.]+)\)")


def check(args):
    """Reads the wiring check of the patched layout. A dead end may stand only on a patched net, where a
    cut left the start's wire beyond the new joint; every other fault fails."""
    changed = set(Path(args.changed).read_text().split())
    text = Path(args.log).read_text()
    total = re.search(r"^wiring faults: (\d+)$", text, re.M)
    violations = re.findall(r"Number of violations = (\d+)", text)
    if not total or not violations:
        raise EcoError(f"{args.log} has no fault count or no violation count")
    faults = [FAULT.match(line) for line in text.splitlines() if FAULT.match(line)]
    report, failures = [], []
    if len(faults) != int(total.group(1)):
        failures.append(f"{total.group(1)} faults counted, {len(faults)} listed")
    for fault in faults:
        kind, net, layer, x, y = fault.groups()
        line = f"{kind} {net} {layer} ({x}, {y})"
        if kind == "DeadEnd" and net in changed:
            report.append(f"dead end of a cut net: {line}")
        else:
            failures.append(line)
    deadends = sum(1 for fault in faults if fault.group(1) == "DeadEnd")
    if int(violations[-1]) > deadends:
        failures.append(f"{violations[-1]} router violations, {deadends} of them dead ends")
    report.append(f"router violations: {violations[-1]}, wiring faults: {total.group(1)}")
    report += [f"FAIL: {failure}" for failure in failures]
    report.append("check: " + ("FAIL" if failures else "PASS"))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

# Options of each step, all required
STEPS = {
    "patch":   ("platform", "plan", "start", "out", "changed", "report"),
    "scratch": ("platform", "plan", "patched", "changed", "out", "lef", "route"),
    "splice":  ("platform", "plan", "start", "patched", "routed", "changed", "route", "out", "report"),
    "check":   ("log", "changed", "report"),
}


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO on spare cells: patch, scratch copy, splice, check.")
    commands = parser.add_subparsers(dest="command", required=True)
    for step, options in STEPS.items():
        command = commands.add_parser(step)
        for option in options:
            command.add_argument(f"--{option}", required=True)
    args = parser.parse_args()
    try:
        if args.command == "check":
            return check(args)
        if args.command == "patch":
            patch(args)
            return 0
        if args.command == "scratch":
            scratch(args)
            return 0
        return splice(args)
    except (EcoError, OSError, KeyError, ValueError) as error:
        print(f"metal_eco: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

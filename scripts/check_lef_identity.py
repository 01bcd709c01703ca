#!/usr/bin/env python3
# =============================================================================
# check_lef_identity.py: abstract LEF against the release abstract
# =============================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

STRAP_LAYER = "M9"
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
          "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")
SHOWN = 4


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')


class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            self.items += [(word, number) for word in TOKEN.findall(line) if not word.startswith("#")]
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise Unreadable(f"{self.path}: ends inside a statement or block")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        line = self.items[self.position - 1][1] if self.position else 1
        raise Unreadable(f"{self.path}:{line}: {text}")

    def until_end(self, name):
        """Skips a block up to END name"""
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.fail(f"{word!r} is no number")


# Each shape is (layer, kind, mask, corners), with a rectangle's corners
# ordered, so that shapes compare exactly as values.
def geometry(tokens):
    shapes = Counter()
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement(word)
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            continue
        if keyword in ("CLASS", "WIDTH"):
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            tokens.fail(f"unknown geometry {keyword}")
        rest = words[1:]
        mask = None
        if rest[:1] == ["MASK"]:
            mask, rest = rest[1], rest[2:]
        if "ITERATE" in rest:
            tokens.fail(f"{keyword} ITERATE is not handled")
        if keyword == "VIA":
            if len(rest) != 3:
                tokens.fail("VIA needs a point and a name")
            shapes[(rest[2], "VIA", mask, (number(tokens, rest[0]), number(tokens, rest[1])))] += 1
            continue
        if layer is None:
            tokens.fail(f"{keyword} before any LAYER")
        values = [number(tokens, word) for word in rest]
        if keyword == "RECT":
            if len(values) != 4:
                tokens.fail("RECT needs four numbers")
            left, bottom, right, top = values
            values = [min(left, right), min(bottom, top), max(left, right), max(bottom, top)]
        elif len(values) < 4 or len(values) % 2:
            tokens.fail(f"{keyword} needs pairs of numbers")
        shapes[(layer, keyword, mask, tuple(values))] += 1


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = Counter()


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.ports = []


def read_pin(tokens, name):
    pin = Pin(name)
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"PIN {name} closed by another name")
            return pin
        if word == "PORT":
            pin.ports.append(geometry(tokens))
            continue
        words = tokens.statement(word)
        pin.statements.setdefault(words[0], []).append(" ".join(words[1:]))


def read_macro(tokens, name):
    macro = Macro(name)
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"MACRO {name} closed by another name")
            return macro
        if word == "PIN":
            pin = read_pin(tokens, tokens.next())
            if pin.name in macro.pins:
                tokens.fail(f"PIN {pin.name} twice")
            macro.pins[pin.name] = pin
        elif word == "OBS":
            macro.obstructions += geometry(tokens)
        elif word == "DENSITY":
            tokens.until_end("DENSITY")
        else:
            words = tokens.statement(word)
            macro.statements.setdefault(words[0], []).append(" ".join(words[1:]))


def read_lef(path):
    """The one macro of an abstract LEF, and its header statements"""
    tokens = Tokens(path)
    header = {}
    macros = []
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif word == "UNITS":
            while True:
                inner = tokens.next()
                if inner == "END":
                    tokens.next()
                    break
                header.setdefault("UNITS", []).append(" ".join(tokens.statement(inner)))
        elif word in ("PROPERTYDEFINITIONS", "SITE"):
            name = word if word == "PROPERTYDEFINITIONS" else tokens.next()
            tokens.until_end(name)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a block")
            break
        elif word in HEADER:
            header.setdefault(word, []).append(" ".join(tokens.statement(word)[1:]))
        else:
            tokens.fail(f"{word} is not handled in an abstract LEF")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    return header, macros[0]


# -----------------------------------------------------------------------------
# Reference hash
# -----------------------------------------------------------------------------

def check_hash(path, listing):
    """Refuses a reference whose SHA-256 is not the one of the listing"""
    try:
        with open(listing) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        with open(path, "rb") as handle:
            found = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise Unreadable(f"{error.filename}: {error.strerror}")
    if len(lines) != 1 or len(lines[0]) != 2 or not re.fullmatch(r"[0-9a-f]{64}", lines[0][0]):
        raise Unreadable(f"{listing}: one line of a SHA-256 and a file name expected")
    if found != lines[0][0]:
        raise Unreadable(f"{path} is refused, because its SHA-256 {found} is not {lines[0][0]} of {listing}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def shown(shape):
    layer, kind, mask, values = shape
    mask = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask} " + " ".join(format(value.normalize(), "f") for value in values)


def shape_gap(reference, level):
    """Lines naming the shapes found in one file only"""
    lines = []
    for side, own, other in (("release", reference, level), ("level", level, reference)):
        extra = sorted((own - other).elements(), key=shown)
        lines += [f"only in the {side}: {shown(shape)}" for shape in extra[:SHOWN]]
        if len(extra) > SHOWN:
            lines.append(f"only in the {side}: {len(extra) - SHOWN} more shapes")
    return lines


def said(values):
    return "; ".join(values) if values else "absent"


def supply(pin):
    return pin.statements.get("USE", [""])[0] in ("POWER", "GROUND")


def flat(ports, keep):
    shapes = Counter()
    for port in ports:
        shapes += Counter({shape: count for shape, count in port.items() if keep(shape)})
    return shapes


def compare(reference, level):
    """Failures by compared item, the strap figures and the differences that are only listed"""
    failures = {}
    listed = []
    (reference_header, release), (level_header, macro) = reference, level

    def fail(item, text):
        failures.setdefault(item, []).append(text)

    # Outline
    if release.name != macro.name:
        fail("outline", f"MACRO {release.name} in the release, {macro.name} in the level")
    for keyword in OUTLINE:
        default = ["0 0"] if keyword == "ORIGIN" else []
        before = release.statements.get(keyword, default)
        after = macro.statements.get(keyword, default)
        if keyword == "SYMMETRY":
            before, after = ([" ".join(sorted(" ".join(found).split()))] if found else [] for found in (before, after))
        if before != after:
            fail("outline", f"{keyword} {said(before)} in the release, {said(after)} in the level")

    # Pin names, then each pin
    for name in sorted(set(release.pins) ^ set(macro.pins)):
        fail("pin names", f"{name} only in the {'release' if name in release.pins else 'level'}")
    straps = {}
    for name in sorted(set(release.pins) & set(macro.pins)):
        before, after = release.pins[name], macro.pins[name]
        for keyword, item in (("DIRECTION", "pin directions"), ("USE", "pin uses")):
            if before.statements.get(keyword) != after.statements.get(keyword):
                fail(item, f"{name}: {keyword} {said(before.statements.get(keyword))} in the release, "
                           f"{said(after.statements.get(keyword))} in the level")
        if len(before.ports) != len(after.ports):
            fail("pin shapes", f"{name}: {len(before.ports)} PORT groups in the release, {len(after.ports)} in the level")

        is_supply = supply(before) or supply(after)
        on_strap = (lambda shape: shape[0] == STRAP_LAYER) if is_supply else (lambda shape: False)
        shapes_before = flat(before.ports, lambda shape: not on_strap(shape))
        shapes_after = flat(after.ports, lambda shape: not on_strap(shape))
        layers_before = sorted({shape[0] for shape in shapes_before})
        layers_after = sorted({shape[0] for shape in shapes_after})
        if layers_before != layers_after:
            fail("pin layers", f"{name}: {' '.join(layers_before) or 'none'} in the release, "
                               f"{' '.join(layers_after) or 'none'} in the level")
        if shapes_before != shapes_after:
            for line in shape_gap(shapes_before, shapes_after):
                fail("pin shapes", f"{name}: {line}")

        # Supply straps
        if is_supply:
            straps_before = flat(before.ports, on_strap)
            straps_after = flat(after.ports, on_strap)
            straps[name] = (straps_before, straps_after)
            if straps_before != straps_after:
                for line in shape_gap(straps_before, straps_after):
                    fail(f"{STRAP_LAYER} straps", f"{name}: {line}")
    if not straps or not any(before for before, _ in straps.values()):
        fail(f"{STRAP_LAYER} straps", f"the release has no {STRAP_LAYER} supply shape")

    # Listed only: blockages, other statements and header
    for layer in sorted({shape[0] for shape in release.obstructions + macro.obstructions}):
        before = Counter({shape: count for shape, count in release.obstructions.items() if shape[0] == layer})
        after = Counter({shape: count for shape, count in macro.obstructions.items() if shape[0] == layer})
        if before != after:
            listed.append(f"OBS {layer}: {sum((before - after).values())} shapes only in the release, "
                          f"{sum((after - before).values())} only in the level")
    for keyword in sorted((set(release.statements) | set(macro.statements)) - set(OUTLINE)):
        if release.statements.get(keyword) != macro.statements.get(keyword):
            listed.append(f"MACRO {keyword}: {said(release.statements.get(keyword))} in the release, "
                          f"{said(macro.statements.get(keyword))} in the level")
    differing = Counter()
    example = {}
    for name in sorted(set(release.pins) & set(macro.pins)):
        before, after = release.pins[name].statements, macro.pins[name].statements
        for keyword in sorted((set(before) | set(after)) - {"DIRECTION", "USE"}):
            if before.get(keyword) != after.get(keyword):
                differing[keyword] += 1
                example.setdefault(keyword, f"{name}: {said(before.get(keyword))} in the release, "
                                            f"{said(after.get(keyword))} in the level")
    for keyword, count in sorted(differing.items()):
        listed.append(f"PIN {keyword}: differs in {count} pins, for example {example[keyword]}")
    for keyword in sorted(set(reference_header) | set(level_header)):
        if reference_header.get(keyword) != level_header.get(keyword):
            listed.append(f"{keyword}: {said(reference_header.get(keyword))} in the release, "
                          f"{said(level_header.get(keyword))} in the level")
    # Signal pin order judged, supply pins only listed
    signals_before = [name for name in release.pins if name in macro.pins and not supply(release.pins[name])]
    signals_after = [name for name in macro.pins if name in release.pins and not supply(release.pins[name])]
    if signals_before != signals_after:
        first = next(index for index, (before, after) in enumerate(zip(signals_before, signals_after)) if before != after)
        fail("pin order", f"signal pin {first + 1} is {signals_before[first]} in the release, "
                          f"{signals_after[first]} in the level")
    common = [name for name in release.pins if name in macro.pins]
    if common != [name for name in macro.pins if name in release.pins] and signals_before == signals_after:
        listed.append("the supply pins are written at other places among the signal pins")
    return failures, straps, listed


def full_height(shapes, macro):
    """Straps of a net that run from the south edge to the north edge"""
    size = macro.statements.get("SIZE", ["0 BY 0"])[0].split()
    origin = macro.statements.get("ORIGIN", ["0 0"])[0].split()
    try:
        bottom = -Decimal(origin[1])
        top = bottom + Decimal(size[2])
    except (IndexError, InvalidOperation):
        return 0
    return len({(values[0], values[2]) for (_, kind, _, values) in shapes
                if kind == "RECT" and values[1] == bottom and values[3] == top})


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with the release abstract.")
    parser.add_argument("--reference", required=True, help="abstract LEF of the release")
    parser.add_argument("--reference-sha256", required=True, help="committed SHA-256 of the reference, as sha256sum writes it")
    parser.add_argument("--lef", required=True, help="abstract LEF to check")
    arguments = parser.parse_args()

    try:
        check_hash(arguments.reference, arguments.reference_sha256)
        reference = read_lef(arguments.reference)
        level = read_lef(arguments.lef)
        failures, straps, listed = compare(reference, level)
    except Unreadable as error:
        print(f"check_lef_identity: {error}", file=sys.stderr)
        return 2

    if os.path.realpath(arguments.reference) == os.path.realpath(arguments.lef):
        print(f"{arguments.lef} is the release abstract itself\n")
    macro = level[1]
    print(f"MACRO {macro.name}, SIZE {macro.statements.get('SIZE', ['-'])[0]}, "
          f"{len(macro.pins)} pins against {len(reference[1].pins)} in {arguments.reference}\n")

    items = ("outline", "pin names", "pin directions", "pin uses", "pin layers", "pin shapes", "pin order", f"{STRAP_LAYER} straps")
    print(f"{'item':<16} {'differences':>11}  result")
    for item in items:
        count = len(failures.get(item, []))
        print(f"{item:<16} {count:>11}  {'FAIL' if count else 'same'}")
    print()
    for name, (before, after) in sorted(straps.items()):
        print(f"{name}: {sum(before.values())} {STRAP_LAYER} shapes with {full_height(before, reference[1])} "
              f"full-height straps in the release, {sum(after.values())} with {full_height(after, macro)} in the level")

    if listed:
        print("\nOther differences, listed only")
        for line in listed:
            print(f"  {line}")

    total = sum(len(lines) for lines in failures.values())
    for item in items:
        for line in failures.get(item, [])[:30]:
            print(f"FAIL {item}: {line}")
    print(f"\n{total} difference{'s' if total != 1 else ''} in the compared items" if total
          else "\noutline, pins and straps are those of the release")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())

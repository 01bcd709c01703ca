# =============================================================================
# netlist.py: flat gate-level netlist reader and editor
# =============================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[.,;:()\[\]{}=])
""", re.S | re.X)

INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
BUFFERS = re.compile(r"^(BUF|HB\dx)\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


def plain(name):
    """One spelling for a name from the netlist, the DEF or the chain record."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").replace("\\.", ".")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """Top module of a flat netlist as written by OpenROAD's write_verilog."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self._parse()

    # -------------------------------------------------------------------------
    # Reading
    # -------------------------------------------------------------------------

    def _tokens(self):
        position = 0
        text = self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: cannot read '{text[position:position + 30]}'")
            kind = match.lastgroup
            if kind != "space":
                yield kind, match.group(kind), match.start(), match.end()
            position = match.end()

    def _parse(self):
        tokens = list(self._tokens())
        index = 0
        modules = 0

        def expect(value):
            nonlocal index
            if tokens[index][1] != value:
                raise NetlistError(f"{self.path}: expected '{value}' at offset {tokens[index][2]}, "
                                   f"found '{tokens[index][1]}'")
            index += 1

        def net_expression():
            nonlocal index
            kind, value, _, _ = tokens[index]
            if value == "{":
                index += 1
                bits = []
                while tokens[index][1] != "}":
                    bits += net_expression()
                    if tokens[index][1] == ",":
                        index += 1
                index += 1
                return bits
            if kind == "constant":
                index += 1
                return [value]
            if kind not in ("name", "escaped"):
                raise NetlistError(f"{self.path}: unexpected '{value}' at offset {tokens[index][2]}")
            index += 1
            name = plain(value)
            if index < len(tokens) and tokens[index][1] == "[":
                bit = tokens[index + 1][1]
                if tokens[index + 2][1] == ":":
                    raise NetlistError(f"{self.path}: part select of {name} at offset {tokens[index][2]}")
                index += 3
                return [f"{name}[{bit}]"]
            return [name]

        while index < len(tokens):
            kind, value, start, _ = tokens[index]
            if value == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module, the netlist is not flat")
                while tokens[index][1] != ";":
                    index += 1
                index += 1
            elif value == "endmodule":
                index += 1
            elif value in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index][1] == "[":
                    high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                    width = (high, low)
                    index += 5
                while True:
                    name = plain(tokens[index][1])
                    index += 1
                    if value != "wire":
                        self.ports[name] = (value, width)
                    if tokens[index][1] == ";":
                        index += 1
                        break
                    expect(",")
            elif value == "assign":
                raise NetlistError(f"{self.path}: assign statements are not handled")
            elif kind in ("name", "escaped"):
                cell = value
                name = plain(tokens[index + 1][1])
                index += 2
                expect("(")
                pins = {}
                while tokens[index][1] != ")":
                    expect(".")
                    pin = tokens[index][1]
                    index += 1
                    expect("(")
                    pins[pin] = net_expression() if tokens[index][1] != ")" else []
                    expect(")")
                    if tokens[index][1] == ",":
                        index += 1
                index += 1
                end = tokens[index][3]
                expect(";")
                self.instances[name] = Instance(cell, name, pins, start, end)
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' at offset {start}")

        if modules != 1:
            raise NetlistError(f"{self.path}: no module")
        self.outputs = {bit for name, (direction, _) in self.ports.items() if direction == "output"
                        for bit in self.port_bits(name)}
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(nets):
                    role = self.loads if self.is_input(instance, pin) else self.drivers
                    role.setdefault(net, []).append((instance.name, pin, bit))

    # The netlist states no pin directions, so outputs are known by name
    @staticmethod
    def is_input(instance, pin):
        if instance.cell.startswith("fakeram") or instance.cell.startswith("fakeregfile"):
            return not pin.endswith("_out")
        return pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    # -------------------------------------------------------------------------
    # Tracing
    # -------------------------------------------------------------------------

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def forward(self, net, limit=64):
        """Scan inputs and output ports reached through buffers and inverters, with their inversions."""
        reached = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen or len(seen) > limit:
                continue
            seen.add(current)
            if current in self.outputs:
                reached.append(("port", current, inversions))
            for name, pin, _ in self.loads.get(current, []):
                instance = self.instances[name]
                if pin == "SI" and SCAN_FLOPS.match(instance.cell):
                    reached.append(("flop", name, inversions))
                elif BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell):
                    output = instance.pins.get("Y", [None])[0]
                    frontier.append((output, inversions + (1 if INVERTERS.match(instance.cell) else 0)))
        return reached

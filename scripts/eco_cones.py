#!/usr/bin/env python3
# =============================================================================
# eco_cones.py: registers whose next state changed, and their new fan-in cones
# =============================================================================
"""Compares two synthesized netlists of the same design, the released one and
the one of the changed RTL, sink by sink, and writes the patch that the
functional ECO applies to the routed database.

A sink is the D pin of a register, a pin of a clock gate other than its clock,
an input pin of an SRAM, or an output port. Both netlists are simulated with
the same random values on their ports, on the outputs of registers and SRAMs
of the same name, and on nothing else; a sink whose value differs in any
pattern has changed. Registers that only the new netlist has are new, and
their sinks count as changed. Sinks that agree in every pattern are taken as
unchanged: the simulation can miss a difference, and the equivalence check of
the patched netlist against the new RTL is what proves the patch.

The patch names, for each changed sink, the gates of its fan-in cone in the
new netlist up to registers, SRAMs, ports and constants, and where each
boundary net of the cone comes from in the released design.

Usage: eco_cones.py --platform DIR --old OLD.v --new NEW.v --out PATCH.json
                    [--tcl PATCH.tcl] [--patterns N] [--seed N] [--report REPORT.txt]
"""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

VT_FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
MACROS = ("fakeram_256x64", "fakeregfile_32x46")


class PatchError(Exception):
    pass


# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------

def liberty_files(platform):
    library = Path(platform) / "lib" / "NLDM"
    files = []
    for vt in VT_FLAVOURS:
        for group in GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if not found:
                raise PatchError(f"no {group} {vt} SS Liberty in {library}")
            files.append(found[0])
    return files


def read_cells(files):
    """Cell name to {'inputs': [...], 'outputs': {pin: function or None}, 'kind': ...}."""
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = direction = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "kind": "logic"})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = match.group(1)
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    cell["kind"] = "flop"
                elif re.match(r"\s*(latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    if cell["kind"] != "flop":
                        cell["kind"] = "gate"
    return cells


def compile_function(expression, inputs):
    """A Liberty function as a Python lambda over a dict of bit vectors."""
    text = expression
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", f"v['{pin}']", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\sv\[\]'\w&|^~()]", text):
        raise PatchError(f"cannot read the function '{expression}'")
    return eval(f"lambda v, m: ({text}) & m")  # noqa: S307 - built from the kit's Liberty


# -----------------------------------------------------------------------------
# Netlist model
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, path, cells):
        try:
            self.netlist = Netlist(path)
        except NetlistError as error:
            raise PatchError(str(error)) from error
        self.cells = cells
        self.driver = {}          # net -> (instance, pin)
        self.registers = {}       # name -> instance
        self.gates = {}           # clock gates
        self.macros = {}
        for instance in self.netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                if not instance.cell.startswith(MACROS):
                    raise PatchError(f"{path}: no Liberty function for {instance.cell} ({instance.name})")
                self.macros[instance.name] = instance
                outputs = [pin for pin in instance.pins if not Netlist.is_input(instance, pin)]
            else:
                outputs = list(cell["outputs"])
                if cell["kind"] == "flop":
                    self.registers[instance.name] = instance
                elif cell["kind"] == "gate":
                    self.gates[instance.name] = instance
            for pin in outputs:
                for net in instance.pins.get(pin, []):
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)

    def inputs_of(self, instance):
        cell = self.cells.get(instance.cell)
        if cell is None:
            return [pin for pin in instance.pins if Netlist.is_input(instance, pin)]
        return cell["inputs"]

    def sinks(self):
        """Sink name to net: register D pins, clock gate enables, SRAM inputs, output ports."""
        found = {}
        for name, instance in self.registers.items():
            for pin in self.inputs_of(instance):
                if pin not in ("CLK",):
                    for bit, net in enumerate(instance.pins.get(pin, [])):
                        found[f"{name}/{pin}"] = net
        for name, instance in self.gates.items():
            for pin in self.inputs_of(instance):
                if pin != "CLK":
                    for net in instance.pins.get(pin, []):
                        found[f"{name}/{pin}"] = net
        for name, instance in self.macros.items():
            for pin, nets in instance.pins.items():
                if Netlist.is_input(instance, pin) and "clk" not in pin:
                    for position, net in enumerate(nets):
                        bit = len(nets) - 1 - position
                        found[f"{name}/{pin}[{bit}]" if len(nets) > 1 else f"{name}/{pin}"] = net
        for bit in sorted(self.netlist.outputs):
            found[f"port/{bit}"] = bit
        return found


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

class Simulator:
    """Bit-parallel evaluation of nets, with boundary values shared by name."""

    def __init__(self, design, boundary, width):
        self.design = design
        self.boundary = boundary
        self.mask = (1 << width) - 1
        self.values = {}
        self.functions = {}

    def source_key(self, net):
        """The boundary name of a net, or None where a gate drives it."""
        if net in ("1'b0", "1'h0"):
            return "const/0"
        if net in ("1'b1", "1'h1"):
            return "const/1"
        entry = self.design.driver.get(net)
        if entry is None:
            if net in self.design.netlist.ports:
                return f"port/{net}"
            if re.sub(r"\[\d+\]$", "", net) in self.design.netlist.ports:
                return f"port/{net}"
            raise PatchError(f"net {net} has no driver")
        instance, pin = entry
        if instance.name in self.design.registers or instance.name in self.design.gates:
            return f"{instance.name}/{pin}"
        if instance.name in self.design.macros:
            bits = instance.pins[pin]
            # Concatenations list the most significant bit first
            return f"{instance.name}/{pin}[{len(bits) - 1 - bits.index(net)}]" if len(bits) > 1 \
                else f"{instance.name}/{pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key == "const/0":
                    self.values[current] = 0
                elif key == "const/1":
                    self.values[current] = self.mask
                else:
                    self.values[current] = self.boundary(key)
                stack.pop()
                continue
            instance, pin = self.design.driver[current]
            cell = self.design.cells[instance.cell]
            pending = [n for p in cell["inputs"] for n in instance.pins.get(p, []) if n not in self.values]
            if pending:
                if len(stack) > 200000:
                    raise PatchError(f"combinational loop through {current}")
                stack.extend(pending)
                continue
            function = self.functions.get((instance.cell, pin))
            if function is None:
                expression = cell["outputs"].get(pin)
                if expression is None:
                    raise PatchError(f"{instance.cell}/{pin} has no function")
                function = compile_function(expression, cell["inputs"])
                self.functions[(instance.cell, pin)] = function
            inputs = {p: self.values[instance.pins[p][0]] for p in cell["inputs"] if instance.pins.get(p)}
            self.values[current] = function(inputs, self.mask)
            stack.pop()
        return self.values[net]



# -----------------------------------------------------------------------------
# Miter
# -----------------------------------------------------------------------------

def on_set(expression, inputs):
    """Rows of the function's ON-set as BLIF cubes."""
    function = compile_function(expression, inputs)
    rows = []
    for value in range(1 << len(inputs)):
        bits = {pin: (value >> index) & 1 for index, pin in enumerate(inputs)}
        if function(bits, 1):
            rows.append("".join(str(bits[pin]) for pin in inputs) + " 1")
    return rows


def write_miter(old, new, old_sinks, new_sinks, sinks, path):
    """BLIF of both cones of each sink over shared boundary inputs, with the
    difference of the two as output m<index>."""
    inputs, names, lines, rows_of = {}, {}, [], {}

    def net_name(prefix, net, simulator):
        key = (prefix, net)
        if key not in names:
            source = simulator.source_key(net)
            if source is None:
                names[key] = f"{prefix}{len(names)}"
            elif source in ("const/0", "const/1"):
                names[key] = "c" + source[-1]
            else:
                if source not in inputs:
                    inputs[source] = f"b{len(inputs)}"
                names[key] = inputs[source]
        return names[key]

    for prefix, design, sink_nets in (("o", old, old_sinks), ("n", new, new_sinks)):
        simulator = Simulator(design, None, 1)
        gates, _ = cone(design, [sink_nets[sink] for sink in sinks])
        for instance in gates.values():
            cell = design.cells[instance.cell]
            pins = [pin for pin in cell["inputs"] if instance.pins.get(pin)]
            for pin, expression in cell["outputs"].items():
                if not instance.pins.get(pin):
                    continue
                key = (instance.cell, pin)
                if key not in rows_of:
                    rows_of[key] = on_set(expression, pins)
                sources = [net_name(prefix, instance.pins[p][0], simulator) for p in pins]
                target = net_name(prefix, instance.pins[pin][0], simulator)
                lines.append(f".names {' '.join(sources)} {target}")
                lines += rows_of[key]
        for index, sink in enumerate(sinks):
            net_name(prefix, sink_nets[sink], simulator)
    outputs = []
    for index, sink in enumerate(sinks):
        old_net = names[("o", old_sinks[sink])]
        new_net = names[("n", new_sinks[sink])]
        lines += [f".names {old_net} {new_net} m{index}", "10 1", "01 1"]
        outputs.append(f"m{index}")
    text = [".model miter", ".inputs " + " ".join(inputs.values()), ".outputs " + " ".join(outputs),
            ".names c0", ".names c1", "1"] + lines + [".end", ""]
    Path(path).write_text("\n".join(text))


def prove(old, new, old_sinks, new_sinks, sinks, work, conflicts):
    """Sink to 'equal' or to why it is not known to be equal."""
    if not sinks:
        return {}
    work.mkdir(parents=True, exist_ok=True)
    write_miter(old, new, old_sinks, new_sinks, sinks, work / "miter.blif")
    step = ["yosys-abc", "-c", f"read_blif miter.blif; strash; fraig -C {conflicts}; write_blif swept.blif"]
    result = subprocess.run(step, cwd=work, capture_output=True, text=True)
    (work / "sweep.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "swept.blif").exists():
        raise PatchError(f"the SAT sweep ended with {result.returncode}; see {work}/sweep.log")
    text = (work / "swept.blif").read_text().replace("\\\n", " ")
    outputs = None
    definitions = {}
    for block in text.split(".names")[1:]:
        rows = [row.split() for row in block.split(".end")[0].strip().splitlines()]
        definitions[rows[0][-1]] = (rows[0][:-1], rows[1:])
    for line in text.splitlines():
        if line.startswith(".outputs"):
            outputs = line.split()[1:]
    if outputs is None or len(outputs) != len(sinks):
        raise PatchError(f"the swept miter has {0 if outputs is None else len(outputs)} outputs, "
                         f"expected {len(sinks)}")

    # An output is proven zero when the sweep made it the constant 0, or a
    # copy of another output that is.
    def zero(name, depth=0):
        inputs, rows = definitions.get(name, (None, None))
        if inputs is None or depth > 100:
            return False
        if not inputs:
            return all(row == ["0"] for row in rows)
        if len(inputs) == 1 and rows == [["1", "1"]]:
            return zero(inputs[0], depth + 1)
        return False

    verdicts = {}
    for output in outputs:
        if not re.fullmatch(r"m\d+", output):
            raise PatchError(f"unknown output {output} in {work}/swept.blif")
        sink = sinks[int(output[1:])]
        verdicts[sink] = "equal" if zero(output) else "not proven equal by the SAT sweep"
    if len(verdicts) != len(sinks):
        raise PatchError("the swept miter lost outputs")
    return verdicts

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def cone(design, nets):
    """Gates between the nets and the boundary, and the boundary nets."""
    simulator = Simulator(design, None, 1)
    gates, boundary, seen = {}, {}, set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = simulator.source_key(net)
        if key is not None:
            boundary[net] = key
            continue
        instance, _ = design.driver[net]
        if instance.name in gates:
            continue
        gates[instance.name] = instance
        for pin in design.cells[instance.cell]["inputs"]:
            stack.extend(instance.pins.get(pin, []))
    return gates, boundary


def clock_source(design, net):
    """The port or clock gate that drives a clock net through buffers."""
    while True:
        if net in design.netlist.ports:
            return f"port/{net}"
        entry = design.driver.get(net)
        if entry is None:
            raise PatchError(f"clock net {net} has no driver")
        instance, _ = entry
        if instance.name in design.gates:
            return f"gate/{instance.name}"
        inputs = design.inputs_of(instance)
        if len(inputs) != 1:
            raise PatchError(f"clock net {net} comes from {instance.cell} {instance.name}")
        net = instance.pins[inputs[0]][0]


def braced(text):
    if "{" in text or "}" in text or "\\" in text:
        raise PatchError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_patch(patch):
    """The patch as Tcl lists for the layout step."""
    def pins(entry):
        words = []
        for pin, nets in entry["pins"].items():
            if len(nets) != 1:
                raise PatchError(f"{entry['name']}/{pin} is not one bit")
            words += [pin, braced(nets[0])]
        return "{" + " ".join(words) + "}"

    lines = [f"# Generated by scripts/eco_cones.py from {patch['old']} and {patch['new']}", ""]
    lines.append("set ::eco_registers {")
    for entry in patch["added_registers"]:
        lines.append(f"    {{{braced(entry['name'])} {entry['cell']} {braced(entry['clock'])} {pins(entry)}}}")
    lines += ["}", "", "set ::eco_gates {"]
    for entry in patch["gates"]:
        lines.append(f"    {{{braced(entry['name'])} {entry['cell']} {pins(entry)}}}")
    lines += ["}", "", "set ::eco_sinks {"]
    for entry in patch["changed_sinks"]:
        lines.append(f"    {{{braced(entry['sink'])} {braced(entry['net'])}}}")
    lines += ["}", "", "set ::eco_boundary {"]
    for net, key in patch["boundary"].items():
        lines.append(f"    {braced(net)} {braced(key)}")
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--tcl")
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=100000)
    args = parser.parse_args()

    try:
        cells = read_cells(liberty_files(args.platform))
        old = Design(args.old, cells)
        new = Design(args.new, cells)

        removed = sorted(set(old.registers) - set(new.registers))
        if removed:
            raise PatchError(f"registers of the released netlist gone from the new one: {' '.join(removed[:10])}")
        for name in sorted(set(old.registers) & set(new.registers)):
            if old.registers[name].cell.split("x")[0] != new.registers[name].cell.split("x")[0]:
                raise PatchError(f"{name}: {old.registers[name].cell} became {new.registers[name].cell}")
        if set(old.macros) != set(new.macros) or set(old.gates) - set(new.gates):
            raise PatchError("the SRAMs or clock gates differ between the netlists")
        added_registers = sorted(set(new.registers) - set(old.registers))
        added_gates = sorted(set(new.gates) - set(old.gates))

        rng = random.Random(args.seed)
        shared = {}

        def boundary(key):
            if key not in shared:
                shared[key] = rng.getrandbits(args.patterns)
            return shared[key]

        old_sinks, new_sinks = old.sinks(), new.sinks()
        lost = sorted(set(old_sinks) - set(new_sinks))
        if lost:
            raise PatchError(f"sinks of the released netlist gone from the new one: {' '.join(lost[:10])}")
        old_sim = Simulator(old, boundary, args.patterns)
        new_sim = Simulator(new, boundary, args.patterns)
        changed = []
        alike = []
        for sink in sorted(new_sinks):
            if sink not in old_sinks:
                changed.append((sink, "new"))
                continue
            difference = old_sim.value(old_sinks[sink]) ^ new_sim.value(new_sinks[sink])
            if difference:
                changed.append((sink, f"differs in {bin(difference).count('1')} of {args.patterns} patterns"))
            else:
                alike.append(sink)
        # Sinks that agreed in every pattern go to a SAT sweep of the miter;
        # one that it neither proves equal nor refutes counts as changed.
        work = Path(args.out).resolve().parent / "miter"
        for sink, verdict in prove(old, new, old_sinks, new_sinks, alike, work, args.conflicts).items():
            if verdict != "equal":
                changed.append((sink, verdict))
        changed.sort()

        gates, boundary_nets = cone(new, [new_sinks[sink] for sink, _ in changed])
        # Boundary nets driven by registers that are themselves new come from
        # their new instance; everything else is found in the released design.
        patch = {
            "old": args.old,
            "new": args.new,
            "patterns": args.patterns,
            "seed": args.seed,
            "added_registers": [{"name": name, "cell": new.registers[name].cell,
                                 "pins": new.registers[name].pins,
                                 "clock": clock_source(new, new.registers[name].pins["CLK"][0])}
                                for name in added_registers],
            "added_clock_gates": added_gates,
            "changed_sinks": [{"sink": sink, "net": new_sinks[sink], "why": why} for sink, why in changed],
            "gates": [{"name": name, "cell": gate.cell, "pins": gate.pins} for name, gate in sorted(gates.items())],
            "boundary": {net: key for net, key in sorted(boundary_nets.items())},
        }
        if added_gates:
            raise PatchError(f"new clock gates are not handled: {' '.join(added_gates)}")
    except PatchError as error:
        print(f"eco_cones.py: {error}", file=sys.stderr)
        return 2

    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    if args.tcl:
        Path(args.tcl).write_text(tcl_patch(patch))
    lines = [f"released netlist {args.old}: {len(old.netlist.instances)} cells, {len(old.registers)} registers",
             f"new netlist {args.new}: {len(new.netlist.instances)} cells, {len(new.registers)} registers",
             f"{args.patterns} random patterns, seed {args.seed}",
             f"new registers: {len(added_registers)}",
             f"changed sinks: {len(changed)}",
             f"cone gates to add: {len(gates)}",
             f"boundary nets: {len(boundary_nets)}", ""]
    lines += [f"  {sink}: {why}" for sink, why in changed]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

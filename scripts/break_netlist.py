#!/usr/bin/env python3
# =============================================================================
# break_netlist.py: netlist copy with one planted fault
# =============================================================================

import argparse
import re
import sys
import traceback
from pathlib import Path

from netlist import BUFFERS, INVERTERS, Netlist, NetlistError
from scan_flush import read_chains

SEARCH_DEPTH = 4


def reset_levels(netlist, port, inactive):
    """Every net that carries the reset port through buffers and inverters, with its inactive level."""
    levels = {port: inactive}
    frontier = [port]
    while frontier:
        net = frontier.pop()
        for name, pin, _ in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            if BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell):
                output = instance.pins["Y"][0]
                if output not in levels:
                    levels[output] = levels[net] ^ (1 if INVERTERS.match(instance.cell) else 0)
                    frontier.append(output)
    return levels


def find_flop(netlist, name):
    found = [instance for instance in netlist.instances.values()
             if instance.name == name or instance.name.startswith(name + "$")]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances match {name}")
    return found[0]


def cut_reset(netlist, flop_name, port, inactive):
    """The first gate input on the reset in the D logic of the flop, searched breadth first."""
    flop = find_flop(netlist, flop_name)
    levels = reset_levels(netlist, port, inactive)
    frontier = [flop.pins["D"][0]]
    seen = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for net in frontier:
            for name, pin, _ in netlist.drivers.get(net, []):
                if name in seen:
                    continue
                seen.add(name)
                gate = netlist.instances[name]
                for gate_pin, nets in gate.pins.items():
                    if not netlist.is_input(gate, gate_pin) or len(nets) != 1:
                        continue
                    if nets[0] in levels and not (BUFFERS.match(gate.cell) or INVERTERS.match(gate.cell)):
                        return gate, gate_pin, nets[0], levels[nets[0]]
                    following.append(nets[0])
        frontier = following
    raise NetlistError(f"no input on {port} within {SEARCH_DEPTH} gates of {flop.name}/D")


def tie(netlist, instance, pin, net, level):
    statement = netlist.text[instance.start:instance.end]
    pattern = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)")
    matches = pattern.findall(statement)
    if len(matches) != 1:
        raise NetlistError(f"cannot find pin {pin} of {instance.name}")
    edited = pattern.sub(f".{pin}(1'b{level})", statement)
    print(f"break_netlist: {instance.cell} {instance.name} pin {pin} moved from {net} to 1'b{level}")
    return netlist.text[:instance.start] + edited + netlist.text[instance.end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--chains", help="chain record, for scan faults")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        lines = [line.split() for line in Path(arguments.case).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
        if len(lines) != 1:
            raise ValueError(f"{arguments.case} must hold exactly one fault")
        words = lines[0]
        netlist = Netlist(arguments.netlist)
        if words[0] == "tie-scan-input" and len(words) == 4:
            chain, index, level = int(words[1]), int(words[2]), int(words[3])
            flops = read_chains(arguments.chains)[chain]["flops"]
            flop = netlist.instances[flops[index - 1]]
            text = tie(netlist, flop, "SI", flop.pins["SI"][0], level)
        elif words[0] == "cut-reset" and len(words) == 4:
            gate, pin, net, level = cut_reset(netlist, words[1], words[2], int(words[3]))
            text = tie(netlist, gate, pin, net, level)
        elif words[0] == "tie-pin" and len(words) == 4:
            gate = netlist.instances.get(words[1])
            if gate is None or len(gate.pins.get(words[2], [])) != 1:
                raise NetlistError(f"no pin {words[2]} of {words[1]} on one net")
            text = tie(netlist, gate, words[2], gate.pins[words[2]][0], int(words[3]))
        else:
            raise ValueError(f"{arguments.case}: cannot read '{' '.join(words)}'")
    except (NetlistError, ValueError, OSError, KeyError, IndexError) as error:
        print(f"break_netlist: ERROR, {error}")
        return 2

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    return 0


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("break_netlist: ERROR, the script crashed")
        sys.exit(2)

#!/usr/bin/env python3
# =============================================================================
# scan_flush.py: scan flush simulation of a gate-level netlist
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

from netlist import Netlist, NetlistError, plain

RESULT = re.compile(r"SCAN chain (\d+) length (\d+) invert (\d+) checked (\d+) wrong (\d+) early (\d+)")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("chain "):
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            chains.append({"input": words[2], "output": words[3], "clock": words[4],
                           "length": int(words[5]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(plain(line.strip()))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"{path}: chain {index} announces {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def inversions(netlist, chain, notes):
    """Inversions from scan_in to scan_out: one in every SDFH flop, one in every inverter between."""
    total = 0
    source = chain["input"]
    targets = [("flop", flop) for flop in chain["flops"]] + [("port", chain["output"])]
    for kind, target in targets:
        found = [count for reached_kind, name, count in netlist.forward(source)
                 if reached_kind == kind and name == target]
        if len(found) != 1:
            notes.append(f"{source} does not reach {target} alone through buffers and inverters, "
                         f"so that link counts no inversion")
        else:
            total += found[0]
        if kind == "flop":
            if target not in netlist.instances:
                raise NetlistError(f"chain flop {target} is not in the netlist")
            total += 1
            source = netlist.instances[target].pins["QN"][0]
    return total % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the flow")
    parser.add_argument("--simulate", required=True, help="simulator command that builds and runs the testbench")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    print(f"scan_flush: netlist {arguments.netlist}")
    print(f"scan_flush: chains {arguments.chains}")
    try:
        chains = read_chains(arguments.chains)
        netlist = Netlist(arguments.netlist)
        notes = []
        plusargs = []
        for index, chain in enumerate(chains):
            if chain["input"] != f"scan_in[{index}]" or chain["output"] != f"scan_out[{index}]":
                raise ValueError(f"chain {index} runs from {chain['input']} to {chain['output']}")
            chain["invert"] = inversions(netlist, chain, notes)
            plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['invert']}"]
    except (NetlistError, ValueError, OSError, KeyError) as error:
        print(f"scan_flush: ERROR, {error}")
        return 2
    if len(chains) != 8:
        print(f"scan_flush: ERROR, the chain record holds {len(chains)} chains, not 8")
        return 2
    for note in notes:
        print(f"scan_flush: note, {note}")

    if not arguments.simulate.strip():
        print("scan_flush: ERROR, no simulator command")
        return 2
    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    command = shlex.split(arguments.simulate) + plusargs
    with log.open("w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()

    results = {int(match.group(1)): match for match in RESULT.finditer(text)}
    verdict = re.search(r"SCAN FLUSH (PASS|FAIL)", text)
    if verdict is None or len(results) != len(chains):
        print("\n".join(text.splitlines()[-20:]))
        print(f"scan_flush: ERROR, the simulation ended without a verdict (exit {status}), see {log}")
        return 2

    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'invert':>6} {'checked':>8} {'wrong':>6} {'early':>6}")
    for index, chain in enumerate(chains):
        result = results[index]
        print(f"{index:>5} {chain['clock']:>5} {result.group(2):>6} {result.group(3):>6} "
              f"{result.group(4):>8} {result.group(5):>6} {result.group(6):>6}")
    for line in text.splitlines():
        if line.startswith("chain "):
            print(f"scan_flush: {line}")

    faulty = sum(int(result.group(5)) + int(result.group(6)) > 0 or int(result.group(4)) == 0
                 for result in results.values())
    passed = verdict.group(1) == "PASS" and status == 0 and faulty == 0
    print(f"scan_flush: {'PASS' if passed else 'FAIL'}, {faulty} of {len(chains)} chains faulty "
          f"(simulator exit {status})")
    return 0 if passed else 1


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("scan_flush: ERROR, the script crashed")
        sys.exit(2)

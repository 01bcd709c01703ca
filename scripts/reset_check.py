#!/usr/bin/env python3
# =============================================================================
# reset_check.py: four-state reset simulation of a gate-level netlist
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

RESULT = re.compile(r"RESET output (\S+) checked (\d+) (unknown|nonzero|timeout) (\d+)")
WAIT_LIMIT = 64
OUTPUTS = ["smp_valid", "ahb_readyout", "ahb_resp", "sync_out_frame", "sync_out_swap", "sync_out_time", "smp_data",
           "status_read"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that builds and runs the testbench")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    print(f"reset_check: netlist {arguments.netlist}")
    if not Path(arguments.netlist).is_file():
        print(f"reset_check: ERROR, missing netlist {arguments.netlist}")
        return 2

    if not arguments.simulate.strip():
        print("reset_check: ERROR, no simulator command")
        return 2
    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    command = shlex.split(arguments.simulate)
    with log.open("w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()

    results = {match.group(1): match for match in RESULT.finditer(text)}
    verdict = re.search(r"RESET CHECK (PASS|FAIL)", text)
    if verdict is None or sorted(results) != sorted(OUTPUTS):
        print("\n".join(text.splitlines()[-20:]))
        print(f"reset_check: ERROR, the simulation ended without a verdict (exit {status}), see {log}")
        return 2

    print(f"{'output':<15} {'cycles':>6} {'faults':>6}  fault")
    for name in OUTPUTS:
        result = results[name]
        fault = {"unknown": "unknown", "nonzero": "nonzero while smp_valid is low",
                 "timeout": f"no end within {WAIT_LIMIT} hclk cycles"}[result.group(3)]
        print(f"{name:<15} {result.group(2):>6} {result.group(4):>6}  {fault}")
    for line in text.splitlines():
        if re.match(r"\s*[\d.]+ ns: ", line):
            print(f"reset_check: {line}")

    passed = verdict.group(1) == "PASS" and status == 0
    print(f"reset_check: {'PASS' if passed else 'FAIL'} (simulator exit {status})")
    return 0 if passed else 1


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("reset_check: ERROR, the script crashed")
        sys.exit(2)

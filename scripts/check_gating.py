#!/usr/bin/env python3
# =============================================================================
# check_gating.py: memory clock gating judged from simulation logs
# =============================================================================

# Reads the logs of the bench runs with tb/gating/txps_gating_monitor.sv
# bound in: the locked bench's workload and bulk-delay runs, and the power
# probe bench's sweep of every delay from 0 to 64. Each finding is printed as "FAIL [KIND] WHAT: ..." with KIND
#   run        the log can't be judged (missing, simulator error, no lines)
#   forbidden  a clock edge where the gate must be shut
#   share      a store clocked in too many cycles
#   vacuous    too little activity to judge
# and the last line is GATING PASS or GATING FAIL. Exit 0 on a pass, 1 on a
# failure, 2 on a crash.

import argparse
import re
import sys
import traceback
from pathlib import Path

BULK_DELAYS = [0, 1, 2, 3, 4, 5, 30, 31, 32, 33, 34, 62, 63, 64]
SWEEP_DELAYS = list(range(0, 65))
FIRST_ALLOWED = range(1, 65)
SECOND_ALLOWED = range(32, 65)
PERIOD_SLACK_PS = 4
FIELD = re.compile(r"(\w+)=(\S+)")

# Clock pins of the bulk-delay monitor: (field, file, allowed delays)
BULK_CLOCKS = [("first_rclk", "first file", FIRST_ALLOWED), ("first_wclk", "first file", FIRST_ALLOWED),
               ("second_rclk", "second file", SECOND_ALLOWED), ("second_wclk", "second file", SECOND_ALLOWED),
               ("relay", "relay register", SECOND_ALLOWED)]


class Verdict:
    def __init__(self):
        self.findings = 0

    def fail(self, kind, what, text):
        self.findings += 1
        print(f"FAIL [{kind}] {what}: {text}")


def fields(line):
    return {key: value for key, value in FIELD.findall(line)}


def numbers(line, keys):
    values = fields(line)
    return {key: int(values[key]) for key in keys}


# -----------------------------------------------------------------------------
# Log reading
# -----------------------------------------------------------------------------

def read_log(path, test, bad, verdict):
    """Lines of the GATING monitor in a log that can be judged, else None."""
    name = f"{test} run"
    log = Path(path)
    if not log.is_file():
        verdict.fail("run", name, f"no log {path}")
        return None
    lines = log.read_text(errors="replace").splitlines()
    print(f"{name}: log {path}")
    judged = True

    # The run the log says it is
    header = [line for line in lines if line.startswith("GATING run ")]
    if len(header) != 1 or fields(header[0]).get("test") != test:
        verdict.fail("run", name, f"the log is not of a +test={test} run")
        judged = False
    else:
        print(f"{name}: {header[0][len('GATING run '):]}")

    exits = [line for line in lines if line.startswith("GATING sim_exit ")]
    if len(exits) != 1:
        verdict.fail("run", name, "no simulator exit status in the log")
        judged = False
    elif exits[0].split()[2] != "0":
        verdict.fail("run", name, f"the simulator exited with {exits[0].split()[2]}")
        judged = False
    else:
        print(f"{name}: simulated in {fields(exits[0]).get('seconds', '?')} s")

    errors = [line for line in lines if line.startswith("ERROR") or re.search(r"\berror\b", line, re.I)
              and not line.startswith("GATING")]
    for line in errors[:5]:
        verdict.fail("run", name, f"error in the log: {line.strip()}")
    judged = judged and not errors
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        verdict.fail("run", name, "the bench did not pass, so its activity is not judged")
        judged = False
    else:
        print(f"{name}: BENCH PASS")

    # The bad case is in the log exactly when it was asked for
    forced = [line for line in lines if line.startswith("GATING bad ")]
    if bad and not forced:
        verdict.fail("run", name, "the bad case was asked for but not forced")
        judged = False
    if not bad and forced:
        verdict.fail("run", name, f"a bad case was forced: {forced[0]}")
        judged = False
    for line in forced:
        print(f"{name}: {line}")

    monitor = [line for line in lines if line.startswith("GATING ")]
    kinds = [line.split()[1] for line in monitor]
    for kind in ("store_end", "bulk_end", "clock", "bulk_x_edges", "bulk_x_edges_in_reset"):
        if kinds.count(kind) != 1:
            verdict.fail("run", name, f"{kinds.count(kind)} monitor lines '{kind}', expected 1")
            judged = False
    stores = sorted(fields(line).get("store", "?") for line in monitor if line.split()[1] == "store")
    if stores != ["0", "1"]:
        verdict.fail("run", name, f"store monitor lines for stores {stores}, expected 0 and 1")
        judged = False
    if kinds.count("bulk") == 0:
        verdict.fail("run", name, "no bulk-delay monitor lines")
        judged = False
    return monitor if judged else None


def check_period(name, monitor, period_ns, verdict):
    line = next(line for line in monitor if line.split()[1] == "clock")
    values = numbers(line, ["period_min_ps", "period_max_ps"])
    nominal = period_ns * 1000.0
    print(f"{name}: clk period {values['period_min_ps']} to {values['period_max_ps']} ps, "
          f"{nominal:.0f} ps asked for")
    if any(abs(value - nominal) > PERIOD_SLACK_PS for value in values.values()):
        verdict.fail("run", name, f"clk period {values['period_min_ps']} to {values['period_max_ps']} ps, "
                     f"not {nominal:.0f} ps")


# -----------------------------------------------------------------------------
# Tap stores
# -----------------------------------------------------------------------------

def check_stores(name, monitor, busy, share, verdict):
    """Every store edge with ce_in 1; with busy, stores clocked but seldom."""
    keys = ["clk", "edges", "enabled", "disabled", "unknown", "x_edges", "x_edges_in_reset", "enabled_cycles"]
    for line in monitor:
        if line.split()[1] != "store":
            continue
        store = fields(line)["store"]
        what = f"store {store}"
        counts = numbers(line, keys)
        clk = counts["clk"]
        fraction = counts["edges"] / clk if clk else 0.0
        print(f"{name}: {what}: {counts['edges']} clock edges of {clk} clk edges ({100 * fraction:.3f}%), "
              f"{counts['enabled']} with ce_in 1, {counts['disabled']} with ce_in 0, "
              f"{counts['unknown']} with ce_in X; {counts['enabled_cycles']} cycles with ce_in 1; "
              f"{counts['x_edges']} edges to X after reset, {counts['x_edges_in_reset']} in reset")
        if counts["disabled"]:
            verdict.fail("forbidden", what, f"{counts['disabled']} clock edges with ce_in 0")
        if counts["unknown"]:
            verdict.fail("forbidden", what, f"{counts['unknown']} clock edges with ce_in X")
        if counts["x_edges"]:
            verdict.fail("forbidden", what, f"{counts['x_edges']} clock edges to X after reset")
        if not busy:
            continue
        if clk == 0:
            verdict.fail("vacuous", what, "no clk edges")
        elif counts["edges"] == 0:
            verdict.fail("vacuous", what, "never clocked, no load or access to judge")
        elif fraction > share:
            verdict.fail("share", what, f"clocked at {100 * fraction:.2f}% of the clk edges, "
                         f"at most {100 * share:.0f}% expected")


# -----------------------------------------------------------------------------
# Bulk delay
# -----------------------------------------------------------------------------

def check_bulk(name, monitor, required, each, verdict):
    """File edges only at the delays that use the file; with required, the
    delays that must be visited; with each, every clock clocked at every
    visited delay that allows it."""
    keys = ["clk"] + [clock for clock, _, _ in BULK_CLOCKS]
    rows = {}
    for line in monitor:
        if line.split()[1] == "bulk":
            delay = fields(line)["delay"]
            rows[delay if delay == "x" else int(delay)] = numbers(line, keys)

    print(f"{name}: clock edges by the delay in force before them (! where the gate must be shut)")
    print(f"  {'delay':>5} {'clk':>7} {'first r':>8} {'first w':>8} {'second r':>8} {'second w':>8} {'relay':>8}")
    for delay in sorted(rows, key=lambda key: 999 if key == "x" else key):
        cells = []
        for clock, _, allowed in BULK_CLOCKS:
            count = rows[delay][clock]
            mark = "!" if count and (delay == "x" or delay not in allowed) else " "
            cells.append(f"{count:>7}{mark}")
        print(f"  {delay!s:>5} {rows[delay]['clk']:>7} " + " ".join(cells))

    # Edges where the gate must be shut
    for delay, counts in rows.items():
        for file in ("first file", "second file", "relay register"):
            clocks = [(clock, allowed) for clock, owner, allowed in BULK_CLOCKS if owner == file]
            edges = [f"{counts[clock]} {clock.split('_')[-1]}" for clock, allowed in clocks
                     if counts[clock] and (delay == "x" or delay not in allowed)]
            if edges:
                allowed = clocks[0][1]
                where = "an unknown delay" if delay == "x" else f"delay {delay}"
                verdict.fail("forbidden", file, f"{' and '.join(edges)} edges at {where}, "
                             f"allowed at {allowed.start} to {allowed.stop - 1}")

    line = next(line for line in monitor if line.split()[1] == "bulk_x_edges")
    after = numbers(line, keys)
    line = next(line for line in monitor if line.split()[1] == "bulk_x_edges_in_reset")
    during = numbers(line, keys)
    print(f"{name}: edges to X after reset: " + ", ".join(f"{key} {after[key]}" for key in keys))
    print(f"{name}: edges to X in reset: " + ", ".join(f"{key} {during[key]}" for key in keys))
    for key in keys:
        if after[key]:
            verdict.fail("forbidden", key, f"{after[key]} edges to X after reset")

    if required is None:
        return
    missing = [delay for delay in required if rows.get(delay, {}).get("clk", 0) == 0]
    if missing:
        verdict.fail("vacuous", "delays", f"never in force: {', '.join(map(str, missing))}")
    for clock, file, allowed in BULK_CLOCKS:
        total = sum(counts[clock] for delay, counts in rows.items() if delay != "x" and delay in allowed)
        if total == 0:
            verdict.fail("vacuous", file, f"no {clock} edge at any allowed delay")
        if not each:
            continue
        idle = [delay for delay in required if delay in allowed and rows.get(delay, {}).get(clock, 0) == 0]
        if idle:
            verdict.fail("vacuous", file, f"no {clock} edge at delays {', '.join(map(str, idle))}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", help="log of the +test=workload run")
    parser.add_argument("--bulk", help="log of the +test=bulk_delay run")
    parser.add_argument("--sweep", help="log of the probe bench's +test=sweep run")
    parser.add_argument("--bad", action="store_true", help="the runs are bad cases (+gating_bad)")
    parser.add_argument("--period-ns", type=float, default=0.833)
    parser.add_argument("--store-share", type=float, default=0.1,
                        help="largest share of clk edges that clocks a store in the workload run")
    parser.add_argument("--delays", default=",".join(map(str, BULK_DELAYS)),
                        help="delays the bulk-delay run must visit")
    arguments = parser.parse_args()
    if not arguments.workload and not arguments.bulk and not arguments.sweep:
        print("check_gating: ERROR, no log given")
        return 2

    verdict = Verdict()
    required = [int(value) for value in arguments.delays.split(",")]
    for path, test in ((arguments.workload, "workload"), (arguments.bulk, "bulk_delay"), (arguments.sweep, "sweep")):
        if not path:
            continue
        monitor = read_log(path, test, arguments.bad, verdict)
        if monitor is None:
            continue
        name = f"{test} run"
        check_period(name, monitor, arguments.period_ns, verdict)
        check_stores(name, monitor, test == "workload", arguments.store_share, verdict)
        delays = {"bulk_delay": required, "sweep": SWEEP_DELAYS}.get(test)
        check_bulk(name, monitor, delays, test == "sweep", verdict)

    if verdict.findings:
        print(f"GATING FAIL ({verdict.findings} findings)")
        return 1
    print("GATING PASS")
    return 0


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_gating: ERROR, the script crashed")
        sys.exit(2)

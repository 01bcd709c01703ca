#!/usr/bin/env python3
# =============================================================================
# eqcheck.py: placed netlist against the RTL with eqcheck
# =============================================================================
"""Usage: eqcheck.py SYNTH_DIR PLACED_NETLIST WORK_DIR

TAPS, PLATFORM_DIR and RTL_FILES come from the environment.
"""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

VT_FLAVOURS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeregfile_32x46")


def liberty_files(platform):
    library = Path(platform) / "lib" / "NLDM"
    files = []
    for vt in VT_FLAVOURS:
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            files += sorted(library.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))[:1]
        files.append(library / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    files += [library / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit(f"eqcheck.py: missing Liberty files: {' '.join(missing)}")
    return [str(path) for path in files]


def without_scan_outputs(netlist):
    """The netlist with scan_out turned from a port into a plain wire."""
    text = Path(netlist).read_text()
    header = re.search(r"module\s+txps\s*\((.*?)\);", text, re.S)
    if not header or not re.search(r"\boutput\s+\[7:0\]\s+scan_out\s*;", text):
        sys.exit(f"eqcheck.py: no scan_out port found in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    return re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    synth_dir, placed, work = (Path(argument) for argument in sys.argv[1:])
    for needed in (synth_dir / "stages", placed):
        if not needed.exists():
            sys.exit(f"eqcheck.py: missing input {needed}")

    # eqcheck refuses paths through links and inputs in its own folder, so it
    # runs in the real folder with its inputs one level below.
    work = Path(os.path.realpath(work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)
    shutil.copytree(synth_dir / "stages", inputs / "stages")
    (inputs / "txps.v").write_text(without_scan_outputs(placed))

    libraries = liberty_files(os.environ["PLATFORM_DIR"])
    rtl = [str(Path(path).resolve()) for path in os.environ["RTL_FILES"].split()]
    reference = ["gatesyn", "ref", "--top", "txps", "-G", f"TAPS={os.environ['TAPS']}",
                 "--remove-port", "scan_out", "-o", str(inputs / "ref.v"),
                 "--findings", str(work / "ref.findings")]
    for library in libraries:
        reference += ["--lib", library]
    subprocess.run(reference + rtl, check=True)

    job = work / "job.yaml"
    job.write_text("\n".join([
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/txps.v', 'inputs/ref.v.boxes']",
        "verilog_design1_top: 'txps'",
        "verilog_design2_top: 'txps'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['inputs/stages']",
        "budget_wall_s: 3600",
        "threads: 8",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "",
    ]))
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode != 0:
        sys.exit(f"eqcheck.py: eqcheck ended with {result.returncode}; see {work}/eqcheck.log")
    print("eqcheck.py: placed netlist equal to the RTL")


if __name__ == "__main__":
    main()

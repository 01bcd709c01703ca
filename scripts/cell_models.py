#!/usr/bin/env python3
# =============================================================================
# cell_models.py: ASAP7 cell models for every threshold flavour
# =============================================================================

import re
import sys
import traceback
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
SOURCES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
           "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
           "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py PLATFORM_DIR OUTPUT")
        return 2
    folder = Path(sys.argv[1]) / "verilog" / "stdcell"
    output = Path(sys.argv[2])

    missing = [name for name in SOURCES if not (folder / name).is_file()]
    if missing:
        print(f"cell_models: ERROR, missing in {folder}: {', '.join(missing)}")
        return 2

    # The kit models only the RVT cells. The LVT and SLVT cells share their
    # function, so each model is repeated under the other suffixes. The
    # primitives are guarded by defines and are compiled once.
    text = "".join((folder / name).read_text() + "\n" for name in SOURCES)

    # The six files hold 210 models. Far fewer means that the kit has changed.
    cells = set(re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b", text, re.M))
    if len(cells) < 200:
        print(f"cell_models: ERROR, only {len(cells)} RVT models found in {folder}")
        return 2

    parts = []
    for flavour in FLAVOURS:
        parts.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b",
                            lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}"
                            if f"{match.group(1)}_ASAP7_75t_R" in cells else match.group(0), text))

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(parts))
    print(f"cell_models: {len(cells)} cells in {len(FLAVOURS)} flavours written to {output}")
    return 0


# A crash exits with 2, so that it never reads as a failed check
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("cell_models: ERROR, the script crashed")
        sys.exit(2)

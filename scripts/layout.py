# =============================================================================
# layout.py: LEF sizes, DEF components and core area
# =============================================================================

import re
from pathlib import Path

CELL_LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACROS = ("fakeram_256x64", "fakeregfile_32x46")
MACRO_LEFS = [f"{macro}.lef" for macro in MACROS]

FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class LayoutError(Exception):
    pass


def read_lefs(platform):
    """Masters as {name: (class, width, height)} and sites as {name: (width, height)}."""
    masters, sites = {}, {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = Path(platform) / "lef" / name
        if not path.is_file():
            raise LayoutError(f"missing LEF {path}")
        text = path.read_text()
        for site, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[site] = (float(size.group(1)), float(size.group(2)))
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body).group(1)
            masters[macro] = (kind, float(size.group(1)), float(size.group(2)))
    return masters, sites


def kind_of(master):
    """fill, tap, standard or macro, by the kit's cell names."""
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "tap"
    if STANDARD.search(master):
        return "standard"
    if master in MACROS:
        return "macro"
    raise LayoutError(f"master {master} is neither a kit cell nor a known macro")


class Layout:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise LayoutError(f"missing DEF {self.path}")
        text = self.path.read_text()

        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise LayoutError(f"{self.path}: no UNITS line")
        self.dbu = float(units.group(1))
        self.design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)

        self.rows = [(site, int(x) / self.dbu, int(y) / self.dbu, int(count))
                     for site, x, y, count in re.findall(
                         r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\b", text, re.M)]

        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            raise LayoutError(f"{self.path}: no COMPONENTS section")
        statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
        self.components = {}
        for statement in statements:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise LayoutError(f"{self.path}: cannot read component '{statement[:60]}'")
            self.components[words[1]] = words[2]
        if len(self.components) != int(section.group(1)):
            raise LayoutError(f"{self.path}: {len(self.components)} components read, "
                              f"the header announces {section.group(1)}")

    def core(self, sites):
        if not self.rows:
            raise LayoutError(f"{self.path}: no rows")
        boxes = []
        for site, x, y, count in self.rows:
            if site not in sites:
                raise LayoutError(f"{self.path}: unknown site {site}")
            width, height = sites[site]
            boxes.append((x, y, x + count * width, y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

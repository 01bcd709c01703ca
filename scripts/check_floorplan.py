#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py: placed layout against floorplan and scan targets
# =============================================================================
"""Inputs from the environment: PLATFORM_DIR, FLOORPLAN_DEF (after the scan
swap), PLACED_DEF, SCAN_CHAINS, FLOW_CONFIG and ROUTING_TCL."""

import os
import re
import sys
from pathlib import Path

INPUTS = ("PLATFORM_DIR", "FLOORPLAN_DEF", "PLACED_DEF", "SCAN_CHAINS", "FLOW_CONFIG", "ROUTING_TCL")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYER = "M9"
UTILIZATION_TOLERANCE = 2.0
FLUSH_TOLERANCE = 0.05
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
SYNCHRONIZER = re.compile(r"(^|\.)u_sync\w*\.stage([12])\b")
SPARE        = re.compile(r"^spare_\d+_\d+$")

PIN_SIDES = [
    (re.compile(r"^(sym_|ahb_|clk$|hclk$|rst_n$|hresetn$|scan_en$|test_mode$|scan_in|scan_out)"), "west"),
    (re.compile(r"^smp_"), "east"),
    (re.compile(r"^sync_in_"), "south"),
    (re.compile(r"^sync_out_"), "north"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# -----------------------------------------------------------------------------
# LEF and DEF reading
# -----------------------------------------------------------------------------

def read_lef(paths):
    """Masters as {name: (class, width, height, {pin: direction})}, sites as {name: (width, height)}."""
    masters, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body).group(1)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body))
            masters[name] = (kind, float(size.group(1)), float(size.group(2)), pins)
    return masters, sites


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


class Design:
    def __init__(self, path, masters, sites):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [float(value) / self.dbu for value in
               re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(die)

        rows = []
        for site, x, y, count in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1", text, re.M):
            width, height = sites[site]
            x0, y0 = float(x) / self.dbu, float(y) / self.dbu
            rows.append((x0, y0, x0 + int(count) * width, y0 + height))
        self.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                     max(row[2] for row in rows), max(row[3] for row in rows)) if rows else None

        self.components = {}
        for statement in sections(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            entry = {"master": master, "placed": bool(place),
                     "halo": tuple(float(value) / self.dbu for value in halo.groups()) if halo else None}
            if place:
                kind, width, height, _ = masters[master]
                if place.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu
                entry.update(orient=place.group(4), box=(x, y, x + width, y + height))
            self.components[name] = entry

        self.pins = {}
        for statement in sections(text, "PINS"):
            name = statement.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", statement).group(1)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            shapes = [(layer, *(float(value) / self.dbu for value in box)) for layer, *box in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
            self.pins[name] = {"net": net, "direction": direction.group(1) if direction else "",
                               "shapes": shapes,
                               "at": (float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu)
                               if place else None}

        self.nets = {}
        for statement in sections(text, "NETS"):
            head = statement.split(" + ")[0]
            name = head.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.net_of = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def area(self, masters):
        return sum(masters[entry["master"]][1] * masters[entry["master"]][2] for entry in self.components.values())


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def config_settings(config_path):
    text = Path(config_path).read_text()
    settings = {}
    for included in re.findall(r"^include\s+.*?([\w.]+\.mk)\s*$", text, re.M):
        settings.update(config_settings(Path(config_path).parent / included))
    settings.update(re.findall(r"^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", text, re.M))
    return settings


def flow_settings(config_path, routing_path):
    settings = config_settings(config_path)
    routing = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)(?:\s+-clock\s+(M\d)-(M\d))?",
                        Path(routing_path).read_text())
    return settings, routing


def check_settings(settings, routing):
    check(routing is not None, "routing.tcl sets no signal routing layers")
    if routing:
        bottom, top = routing.group(1), routing.group(2)
        check(top == TOP_SIGNAL_LAYER, f"signal routing tops out at {top}, not {TOP_SIGNAL_LAYER}")
        check(LAYERS.index(bottom) <= LAYERS.index("M2"), f"signal routing starts at {bottom}")
        if routing.group(4):
            check(routing.group(4) == TOP_SIGNAL_LAYER, f"clock routing tops out at {routing.group(4)}")
    check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")


def check_utilization(design, masters, target):
    if not check(design.core is not None, "floorplan DEF has no rows"):
        return None
    core_area = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    utilization = 100.0 * design.area(masters) / core_area
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"floorplan utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} points of {target}%")
    plain = [name for name, entry in design.components.items() if entry["master"].startswith("DFFHQN")]
    check(all(SYNCHRONIZER.search(name) for name in plain),
          "floorplan DEF holds plain flops other than synchronizer stages")
    return utilization


def check_outline(design):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    check(abs(width - 2.0 * height) < 0.01, f"die {width:.3f} x {height:.3f} um is not 2:1 west to east")


def check_macros(design, masters, halo):
    core = design.core
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    macros = {name: entry for name, entry in design.components.items()
              if masters[entry["master"]][0] == "BLOCK"}
    for name, entry in macros.items():
        if not check(entry["placed"], f"macro {name} is not placed"):
            return
        check(entry["orient"] == "FN", f"macro {name} is {entry['orient']}, not MY (FN) with pins east")
        check(entry["halo"] is not None and min(entry["halo"]) >= halo - 1e-6,
              f"macro {name} has halo {entry['halo']}, less than {halo} um")

    for name, entry in design.components.items():
        if masters[entry["master"]][0] != "CORE" or not entry["placed"]:
            continue
        box = entry["box"]
        for macro in macros.values():
            keep = macro["box"]
            if (box[0] < keep[2] + halo and box[2] > keep[0] - halo and
                    box[1] < keep[3] + halo and box[3] > keep[1] - halo):
                failures.append(f"cell {name} lies within {halo} um of a macro")
                break

    stores = sorted(name for name, entry in macros.items() if entry["master"] == "fakeram_256x64")
    files = sorted(name for name, entry in macros.items() if entry["master"] == "fakeregfile_32x46")
    if not check(len(stores) == 2 and len(files) == 2, "expected two tap stores and two bulk-delay files"):
        return
    south, north = macros[stores[0]]["box"], macros[stores[1]]["box"]
    check(abs(south[1] - core[1]) <= FLUSH_TOLERANCE, f"tap store 0 ({stores[0]}) is not flush with the south edge")
    check(abs(north[3] - core[3]) <= FLUSH_TOLERANCE, f"tap store 1 ({stores[1]}) is not flush with the north edge")
    check(south[3] <= middle_y and north[1] >= middle_y, "tap stores are not in their own halves")
    check(max(south[2], north[2]) <= middle_x, "tap stores are not in the west part of the core")
    check(south[2] + 2 * halo <= north[0] + 1e-6 or north[2] + 2 * halo <= south[0] + 1e-6,
          "tap stores overlap in x, so the midline channel is closed")
    lower, upper = sorted((macros[name]["box"] for name in files), key=lambda box: box[1])
    for box in (lower, upper):
        check(abs(box[0] - core[0]) <= FLUSH_TOLERANCE, "a bulk-delay file is not flush with the west edge")
    symbols = [pin["at"][1] for name, pin in design.pins.items() if name.startswith("sym_") and pin["at"]]
    if symbols:
        check(lower[3] <= min(symbols) and upper[1] >= max(symbols),
              "bulk-delay files do not sit either side of the symbol pins")



def side_of(design, at):
    x, y = at
    distances = {"west": abs(x - design.die[0]), "east": abs(design.die[2] - x),
                 "south": abs(y - design.die[1]), "north": abs(design.die[3] - y)}
    return min(distances, key=distances.get)


def check_pins(design):
    middle = (design.die[1] + design.die[3]) / 2
    for name, pin in design.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if not check(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if pattern.search(name)), None)
        check(expected is not None, f"pin {name} belongs to no interface")
        check(side_of(design, pin["at"]) == expected, f"pin {name} is on the {side_of(design, pin['at'])} edge, not {expected}")
        for layer, *_ in pin["shapes"]:
            check(LAYERS.index(layer) <= LAYERS.index(TOP_SIGNAL_LAYER), f"pin {name} is on {layer}")

    if check("clk" in design.pins and design.pins["clk"]["at"], "no clk pin"):
        check(abs(design.pins["clk"]["at"][1] - middle) <= 1.0, "clk is not at the middle of the west edge")
    ahb = [pin["at"][1] for name, pin in design.pins.items() if name.startswith("ahb_") and pin["at"]]
    if ahb and design.pins.get("hclk", {}).get("at"):
        check(min(ahb) - 1.0 <= design.pins["hclk"]["at"][1] <= max(ahb) + 1.0, "hclk is not beside the AHB pins")

    for sample in range(16):
        phase, lane = sample % 2, sample // 2
        heights = [design.pins[f"smp_data[{20 * sample + bit}]"]["at"][1] for bit in range(20)
                   if f"smp_data[{20 * sample + bit}]" in design.pins]
        if not check(len(heights) == 20, f"sample {sample} lacks pins"):
            continue
        check(all((height < middle) == (phase == 0) for height in heights),
              f"sample {sample} pins are not in the phase {phase} half")
        if lane > 0:
            previous = [design.pins[f"smp_data[{20 * (sample - 2) + bit}]"]["at"][1] for bit in range(20)]
            check(min(abs(height - middle) for height in heights) > max(abs(height - middle) for height in previous),
                  f"sample {sample} pins are not outside the stripe of lane {lane - 1}")

    for suffix in ["frame", "swap"] + [f"time[{bit}]" for bit in range(8)]:
        entering, leaving = design.pins.get(f"sync_in_{suffix}"), design.pins.get(f"sync_out_{suffix}")
        if not check(entering and leaving and entering["at"] and leaving["at"], f"sync pins for {suffix} are missing"):
            continue
        check(abs(entering["at"][0] - leaving["at"][0]) < 0.001, f"sync_in_{suffix} and sync_out_{suffix} differ in x")
        check(entering["shapes"][0][0] == leaving["shapes"][0][0], f"sync_in_{suffix} and sync_out_{suffix} differ in layer")
        check(entering["at"][0] > 0.75 * design.die[2], f"sync_in_{suffix} is not near the east end")

    height = design.die[3] - design.die[1]
    for net in ("VDD", "VSS"):
        pin = design.pins.get(net)
        if not check(pin and pin["shapes"], f"no {net} pins"):
            continue
        straps = [shape for shape in pin["shapes"] if abs(abs(shape[4] - shape[2]) - height) < 0.1]
        check(all(shape[0] == SUPPLY_LAYER for shape in pin["shapes"]), f"{net} pins are not all on {SUPPLY_LAYER}")
        check(len(straps) >= 2, f"{net} has no {SUPPLY_LAYER} straps over the full height")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def is_flop(masters, master):
    return master.startswith(("DFF", "SDF"))


def pass_through(masters, master):
    """Buffers and inverters: one input, one output, no state."""
    kind, _, _, pins = masters[master]
    directions = [direction for pin, direction in pins.items() if pin not in ("VDD", "VSS")]
    return kind == "CORE" and directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1 and \
        not is_flop(masters, master) and not master.startswith("ICG")


def clock_root(design, masters, net):
    for _ in range(64):
        driver = None
        for owner, pin in design.nets.get(net, []):
            if owner == "PIN":
                if design.pins[pin]["direction"] == "INPUT":
                    return pin
                continue
            master = design.components[owner]["master"]
            if masters[master][3].get(pin) == "OUTPUT":
                driver = (owner, master)
        if driver is None:
            return None
        owner, master = driver
        if master.startswith("ICG"):
            net = design.net_of.get((owner, "CLK"))
        elif pass_through(masters, master):
            inputs = [pin for pin, direction in masters[master][3].items() if direction == "INPUT"]
            net = design.net_of.get((owner, inputs[0]))
        else:
            return None
    return None


def next_links(design, masters, net, seen=None):
    """SI pins and output ports reached from a net through buffers and inverters."""
    seen = seen or set()
    found = []
    for owner, pin in design.nets.get(net, []):
        if owner == "PIN":
            if design.pins[pin]["direction"] == "OUTPUT":
                found.append(("port", pin))
            continue
        master = design.components[owner]["master"]
        if pin == "SI":
            found.append(("flop", owner))
        elif pass_through(masters, master) and masters[master][3].get(pin) == "INPUT" and owner not in seen:
            seen.add(owner)
            outputs = [name for name, direction in masters[master][3].items() if direction == "OUTPUT"]
            found += next_links(design, masters, design.net_of.get((owner, outputs[0])), seen)
    return found


def read_chain_record(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            current = []
            chains.append(current)
        elif line.startswith("  ") and current is not None:
            current.append(line.strip())
    return chains


def check_chains(design, masters, record):
    scan_flops = {name for name, entry in design.components.items() if entry["master"].startswith("SDF")}
    plain_flops = {name for name, entry in design.components.items()
                   if is_flop(masters, entry["master"]) and name not in scan_flops}
    for name in sorted(plain_flops):
        check(SYNCHRONIZER.search(name), f"flop {name} is neither scan nor a synchronizer stage")

    traced = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        if not check(port in design.pins, f"no port {port}"):
            traced.append([])
            continue
        flops, net = [], design.pins[port]["net"]
        while True:
            links = next_links(design, masters, net)
            flop_links = [link for link in links if link[0] == "flop"]
            port_links = [link for link in links if link[0] == "port" and link[1].startswith("scan_out")]
            if flop_links and not port_links:
                if not check(len(flop_links) == 1, f"chain {chain} forks after {flops[-1] if flops else port}"):
                    break
                flop = flop_links[0][1]
                if not check(flop not in flops and len(flops) < 100000, f"chain {chain} loops at {flop}"):
                    break
                flops.append(flop)
                net = design.net_of.get((flop, "QN"))
                continue
            check(port_links == [("port", f"scan_out[{chain}]")] and not flop_links,
                  f"chain {chain} ends at {port_links or flop_links or 'nothing'}, not scan_out[{chain}]")
            break
        traced.append(flops)
        check(len(flops) > 0, f"chain {chain} holds no flops")
        for flop in flops:
            root = clock_root(design, masters, design.net_of.get((flop, "CLK")))
            if not check(root == clock, f"chain {chain} holds {flop}, clocked from {root}, not {clock}"):
                break
        if flops:
            check(not SYNCHRONIZER.search(flops[-1]), f"chain {chain} ends on synchronizer stage {flops[-1]}")

    on_chains = [flop for flops in traced for flop in flops]
    check(len(on_chains) == len(set(on_chains)), "a flop is on two chains")
    # Spare flops of the spare clusters have every input tied low and drive
    # nothing until a metal-only fix takes them, so they stay off the chains.
    missing = {flop for flop in scan_flops - set(on_chains) if not SPARE.match(flop)}
    check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    check(len(record) == len(CHAIN_CLOCKS), f"chain record holds {len(record)} chains, not {len(CHAIN_CLOCKS)}")
    for chain, (flops, recorded) in enumerate(zip(traced, record)):
        check(flops == recorded, f"chain {chain} in the layout differs from the chain record")
    return [len(flops) for flops in traced]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    missing = [name for name in INPUTS if not os.environ.get(name) or not Path(os.environ[name]).exists()]
    if missing:
        print("check_floorplan: FAIL, missing inputs: " + ", ".join(
            f"{name}={os.environ.get(name, '')}" for name in missing))
        return 1

    platform = Path(os.environ["PLATFORM_DIR"])
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in ("fakeram_256x64", "fakeregfile_32x46")]
    masters, sites = read_lef(lefs)

    settings, routing = flow_settings(os.environ["FLOW_CONFIG"], os.environ["ROUTING_TCL"])
    target = float(settings.get("TARGET_UTILIZATION", "nan"))
    halo = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    check_settings(settings, routing)

    floorplan = Design(os.environ["FLOORPLAN_DEF"], masters, sites)
    utilization = check_utilization(floorplan, masters, target)

    placed = Design(os.environ["PLACED_DEF"], masters, sites)
    if check(placed.core is not None, "placed DEF has no rows"):
        check_outline(placed)
        check_macros(placed, masters, halo)
        check_pins(placed)
    lengths = check_chains(placed, masters, read_chain_record(os.environ["SCAN_CHAINS"]))

    if utilization is not None:
        print(f"check_floorplan: floorplan utilization {utilization:.2f}% (target {target}%)")
    print(f"check_floorplan: chain lengths {lengths}")
    for failure in failures[:50]:
        print(f"check_floorplan: {failure}")
    if len(failures) > 50:
        print(f"check_floorplan: and {len(failures) - 50} more")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets.

Reads the placed DEF, the cell and macro LEF, and the figures that the floorplan stage
wrote, and exits with 1 on any miss.
"""
import argparse
import json
import pathlib
import re
import sys

ASPECT = 1.3
# outline fixed at RTL freeze (specification, section Size and outline)
DIE_UM = (280.530, 215.730)
CORE_UM = (276.21, 211.41)
CHANNEL_UM = 22.0
BANK_GAP_UM = 20.0
CHAINS = 16
CHAIN_LIMIT = 800
CLOCKS = ("clk_port", "hclk")
TOP_SIGNAL_LAYER = 7
MACRO = "fakeram7_256x256"
ROW_UNITS = {"u_replay_buffer": "north", "u_group_buffer": "south"}
ORDER = ["MY", "R0", "MY", "R0"]
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes and pin directions of every cell and macro."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return cells


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [] if not found else [item for item in found.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        if not words or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": DEF_ORIENT.get(place.group(4)) if place else None,
        }
    pins = {}
    for item in section("PINS"):
        words = item.split()
        if not words or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[unescape(words[1])] = {
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for item in section("NETS"):
        words = item.split()
        if not words or words[0] != "-":
            continue
        nets[unescape(words[1])] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


class Design:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.net_of = {}
        self.drivers = {}
        for net, terminals in layout["nets"].items():
            for owner, pin in terminals:
                if owner == "PIN":
                    self.net_of[("PIN", pin)] = net
                    if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                else:
                    self.net_of[(owner, pin)] = net
                    master = layout["components"][owner]["master"]
                    if cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                        self.drivers[net] = (owner, pin)
        self.roots = {}

    def master(self, name):
        return self.layout["components"][name]["master"]

    def inputs(self, name):
        master = self.master(name)
        return [pin for pin, way in self.cells[master]["pins"].items() if way == "INPUT" and (name, pin) in self.net_of]

    def clock_ports(self, net):
        """Ports that reach a net through buffers, inverters, clock gates and muxes."""
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = set()
        found = set()
        driver = self.drivers.get(net)
        if driver and driver[0] == "PIN":
            found.add(driver[1])
        elif driver:
            master = self.master(driver[0])
            if master.startswith("ICG"):
                upstream = ["CLK"]
            elif re.match(r"(DFF|SDF|DHL|DLL)", master) or master == MACRO:
                upstream = []
            else:
                upstream = self.inputs(driver[0])
            for pin in upstream:
                found |= self.clock_ports(self.net_of[(driver[0], pin)])
        self.roots[net] = found
        return found

    def domain(self, name):
        ports = self.clock_ports(self.net_of.get((name, "CLK"), "")) & set(CLOCKS)
        return next(iter(ports)) if len(ports) == 1 else None

    def source_flops(self, net, depth):
        driver = self.drivers.get(net)
        if not driver or driver[0] == "PIN" or depth == 0:
            return set()
        master = self.master(driver[0])
        if re.match(r"(DFF|SDF)", master):
            return {driver[0]}
        if master.startswith("ICG") or master == MACRO:
            return set()
        found = set()
        for pin in self.inputs(driver[0]):
            found |= self.source_flops(self.net_of[(driver[0], pin)], depth - 1)
        return found


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, text):
        if not condition:
            self.misses.append(text)


def box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(check, layout, figures):
    x1, y1, x2, y2 = layout["die"]
    width, height = x2 - x1, y2 - y1
    check.expect(abs(width / height - ASPECT) <= 0.01, f"die is {width:.2f} by {height:.2f} um, not {ASPECT}:1")
    check.expect(abs(width - DIE_UM[0]) < 0.001 and abs(height - DIE_UM[1]) < 0.001,
                 f"die is {width:.3f} by {height:.3f} um, not the frozen {DIE_UM[0]:.3f} by {DIE_UM[1]:.3f}")
    check.expect(abs(figures["core_width_um"] - CORE_UM[0]) < 0.001 and abs(figures["core_height_um"] - CORE_UM[1]) < 0.001,
                 f"core is {figures['core_width_um']:.3f} by {figures['core_height_um']:.3f} um, "
                 f"not the frozen {CORE_UM[0]:.2f} by {CORE_UM[1]:.2f}")
    check.expect(abs(width - figures["die_width_um"]) < 0.001 and abs(height - figures["die_height_um"]) < 0.001,
                 "die differs from the floorplan's figures")
    core = figures["core_width_um"] * figures["core_height_um"]
    start = (figures["cell_area_um2"] + figures["macro_area_um2"]) / core
    print(f"outline {width:.3f} by {height:.3f} um, starting utilization {100.0 * start:.2f}% inside it")


def check_macros(check, layout, cells, figures):
    components = layout["components"]
    macros = {name: item for name, item in components.items() if item["master"] == MACRO}
    check.expect(len(macros) == 8, f"{len(macros)} macros, not 8")
    x1, y1, x2, y2 = layout["die"]
    margin = (x2 - x1 - figures["core_width_um"]) / 2.0
    core = (x1 + margin, y1 + margin, x1 + margin + figures["core_width_um"], y1 + margin + figures["core_height_um"])
    boxes = {}
    for name, item in macros.items():
        check.expect(item["status"] == "FIXED", f"macro {name} is {item['status']}, not fixed")
        if item["x"] is None:
            continue
        boxes[name] = box(item, cells)
        b = boxes[name]
        check.expect(b[0] >= core[0] - 1e-6 and b[1] >= core[1] - 1e-6 and b[2] <= core[2] + 1e-6 and b[3] <= core[3] + 1e-6,
                     f"macro {name} leaves the core")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            check.expect(not overlaps(boxes[a], boxes[b]), f"macros {a} and {b} overlap")

    for unit, side in ROW_UNITS.items():
        row = sorted((boxes[name][0], name) for name in boxes if name.startswith(unit))
        check.expect(len(row) == 4, f"{unit} has {len(row)} macros, not 4")
        if len(row) != 4:
            continue
        orients = [macros[name]["orient"] for _, name in row]
        check.expect(orients == ORDER, f"{unit} macros west to east are {orients}, not {ORDER}")
        for _, name in row:
            b = boxes[name]
            if side == "north":
                check.expect(core[3] - b[3] < 0.1, f"{name} is {core[3] - b[3]:.2f} um below the north core edge")
            else:
                check.expect(b[1] - core[1] < 0.1, f"{name} is {b[1] - core[1]:.2f} um above the south core edge")
        gaps = [boxes[row[k + 1][1]][0] - boxes[row[k][1]][2] for k in range(3)]
        for gap, want, what in zip(gaps, (CHANNEL_UM, BANK_GAP_UM, CHANNEL_UM), ("pin channel", "bank gap", "pin channel")):
            check.expect(abs(gap - want) <= 1.0, f"{unit} {what} is {gap:.2f} um, not about {want}")

    # keep-outs
    halo = figures["halo_um"]
    check.expect(halo >= 1.0, f"macro halo of {halo} um")
    keep_outs = [(b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01) for b in boxes.values()]
    height = 0.27
    for x, y, end in layout["rows"]:
        row = (x, y, end, y + height)
        for keep_out in keep_outs:
            check.expect(not overlaps(row, keep_out), f"a row at ({x:.2f}, {y:.2f}) enters a macro halo")
    for name, item in components.items():
        if item["master"] == MACRO or item["x"] is None or item["master"] not in cells:
            continue
        b = box(item, cells)
        for keep_out in keep_outs:
            check.expect(not overlaps(b, keep_out), f"cell {name} stands in a macro halo")


def bits(pins, prefix):
    found = {}
    for name in pins:
        match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
    return [found[k] for k in sorted(found)]


def check_pins(check, layout):
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    x1, y1, x2, y2 = layout["die"]
    middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
    for name, pin in pins.items():
        check.expect(pin["x"] is not None, f"pin {name} is not placed")
        if pin["x"] is None:
            continue
        layer = int(pin["layer"][1:]) if pin["layer"] and pin["layer"][1:].isdigit() else 99
        check.expect(layer < TOP_SIGNAL_LAYER, f"pin {name} is on {pin['layer']}, not below M{TOP_SIGNAL_LAYER}")
        if name.startswith(("mac_", "pcs_")):
            west = name.startswith("mac_")
            edge = x1 if west else x2
            check.expect(abs(pin["x"] - edge) < 0.5, f"pin {name} is not on the {'west' if west else 'east'} edge")
            north = "_tx_" in name
            check.expect((pin["y"] > middle_y) == north, f"pin {name} is not in the {'north' if north else 'south'} half")
        else:
            check.expect(abs(pin["y"] - y1) < 0.5, f"pin {name} is not on the south edge")
    clock = pins.get("clk_port")
    if clock and clock["x"] is not None:
        check.expect(abs(clock["x"] - middle_x) < 2.0, "clk_port is not in the middle of the south edge")
        for name in pins:
            if name.startswith("ahb_") and pins[name]["x"] is not None:
                check.expect(pins[name]["x"] < clock["x"], f"AHB pin {name} is east of clk_port")

    # ascending bits, and equal heights across the die
    for prefix in ("mac_tx_data", "mac_rx_data", "mac_rx_tag", "pcs_tx_data", "pcs_tx_tag", "pcs_rx_data", "pcs_rx_tag"):
        heights = [pins[name]["y"] for name in bits(pins, prefix) if pins[name]["y"] is not None]
        check.expect(all(a < b for a, b in zip(heights, heights[1:])), f"{prefix} bits do not rise along the edge")
    for prefix in ("ahb_haddr", "ahb_hwdata", "ahb_hrdata", "scan_in", "scan_out"):
        places = [pins[name]["x"] for name in bits(pins, prefix) if pins[name]["x"] is not None]
        check.expect(all(a < b for a, b in zip(places, places[1:])), f"{prefix} bits do not run west to east")
    for west, east in (("mac_tx_data", "pcs_tx_data"), ("mac_rx_data", "pcs_rx_data")):
        for a, b in zip(bits(pins, west), bits(pins, east)):
            check.expect(abs(pins[a]["y"] - pins[b]["y"]) < 0.01, f"{a} and {b} are not at the same height")
    supply = [pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    check.expect(supply and all(pin["layer"] == "M9" for pin in supply), "supply pins are not on M9")


def check_chains(check, design):
    layout = design.layout
    components = layout["components"]
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    seen = set()
    latched = set()

    def reached(net):
        """Terminals behind a net, the buffers and inverters that repair put on it, and lockup latches."""
        found, waiting = [], [(net, False)]
        while waiting:
            net, through_latch = waiting.pop()
            for owner, pin in layout["nets"].get(net, []):
                master = components[owner]["master"] if owner != "PIN" else ""
                if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A" and (owner, "Y") in design.net_of:
                    waiting.append((design.net_of[(owner, "Y")], through_latch))
                elif re.match(r"(DLL|DHL)x", master) and pin == "D" and (owner, "Q") in design.net_of:
                    waiting.append((design.net_of[(owner, "Q")], True))
                else:
                    found.append((owner, pin))
                    if through_latch:
                        latched.add(owner)
        return found

    for chain in range(CHAINS):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            terminals = reached(net)
            if ("PIN", f"scan_out[{chain}]") in terminals:
                break
            nexts = [owner for owner, pin in terminals if pin == "SI" and owner in scan_flops and owner not in seen]
            if len(nexts) != 1:
                check.expect(False, f"chain {chain} breaks after {len(order)} flops")
                break
            flop = nexts[0]
            seen.add(flop)
            order.append(flop)
            net = design.net_of.get((flop, "QN"))
        else:
            check.expect(False, f"chain {chain} has no scan input")
        if not order:
            check.expect(False, f"chain {chain} is empty")
            continue
        check.expect(len(order) <= CHAIN_LIMIT, f"chain {chain} holds {len(order)} flops, over {CHAIN_LIMIT}")
        # A chain may pass from one domain to the next only through a lockup
        # latch, since shift clocks both from scan_clk on trees of their own.
        domains = [design.domain(flop) for flop in order]
        check.expect(None not in domains, f"chain {chain} holds a flop of no clock domain")
        for before, after, flop in zip(domains, domains[1:], order[1:]):
            check.expect(before == after or flop in latched,
                         f"chain {chain} passes from {before} to {after} at {flop} without a lockup latch")
        last = order[-1]
        domain = design.domain(last)
        sources = design.source_flops(design.net_of.get((last, "D"), ""), 6)
        check.expect(all(design.domain(flop) == domain for flop in sources),
                     f"chain {chain} ends on {last}, which takes a crossing")
    missing = scan_flops - seen
    check.expect(not missing, f"{len(missing)} scan flops are in no chain")


def check_layers(check, figures):
    match = re.fullmatch(r"M(\d+)-M(\d+)", figures["signal_layers"])
    check.expect(bool(match) and int(match.group(2)) <= TOP_SIGNAL_LAYER,
                 f"signals route on {figures['signal_layers']}, past M{TOP_SIGNAL_LAYER}")
    for layer in figures["pin_layers"].split():
        check.expect(int(layer[1:]) < TOP_SIGNAL_LAYER, f"pins on {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--def", dest="def_file", help="the placed DEF (default: BUILD/place.def)")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    lef_dir = pathlib.Path(arguments.lef_dir)
    cells = read_lef([lef_dir / "asap7sc7p5t_28_L_1x_220121a.lef", lef_dir / "asap7sc7p5t_28_SL_1x_220121a.lef",
                      lef_dir / f"{MACRO}.lef"])
    layout = read_def(arguments.def_file or build / "place.def")
    figures = json.loads((build / "reports" / "floorplan.json").read_text())

    check = Check()
    check_outline(check, layout, figures)
    check_macros(check, layout, cells, figures)
    check_pins(check, layout)
    check_chains(check, Design(layout, cells))
    check_layers(check, figures)

    for miss in check.misses[:50]:
        print(f"MISS {miss}")
    if len(check.misses) > 50:
        print(f"... and {len(check.misses) - 50} more")
    if check.misses:
        print(f"floorplan check: {len(check.misses)} misses")
        return 1
    print("floorplan check: outline, macros, keep-outs, pins, chains and layers meet their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

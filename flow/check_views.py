#!/usr/bin/env python3
"""Judges the hand-off views against the routed database.

wrapper  writes a netlist that holds the block once, for timing its view
timing   compares port slacks through a Liberty view with the routed ones
lef      compares the LEF abstract with the routed database's die and pins
bad-lef  writes a copy of a LEF with one pin moved a track along its edge
"""
import argparse
import pathlib
import re
import sys

SUPPLIES = {"VDD", "VSS"}

# These ports are bounded by set_max_delay -ignore_clock_latency. The view
# folds the clock tree into its arcs, so no bound through it can leave the
# latency out, and the two sides differ by about the insertion delay.
LATENCY_FREE = re.compile(r"^(port_rst_n|scan_in\[\d+\]|scan_out\[\d+\])$")


def fail(message):
    print(f"view check: FAIL: {message}")
    sys.exit(1)


def wrapper(args):
    text = args.netlist.read_text()
    header = re.match(r"\s*module\s+(\w+)\s*\(", text)
    if not header or header.group(1) != "balonne_llr":
        fail(f"{args.netlist} does not start with module balonne_llr")
    body = text[header.end():text.find("\n\n", header.end())]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        fail(f"{args.netlist}: no port declarations")
    lines = ["module balonne_llr_view (" + ", ".join(name for _, _, name in ports) + ");"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("  balonne_llr u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    args.out.write_text("\n".join(lines) + "\n")


def read_slacks(path):
    if not path.exists():
        fail(f"no table {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unreadable line {line!r}")
        name, kind, late, early = fields
        slacks[name] = (kind, late, early)
    if not slacks:
        fail(f"{path} is empty")
    return slacks


def timing(args):
    routed = read_slacks(args.routed)
    view = read_slacks(args.view)
    missing = sorted(set(routed) - set(view) - SUPPLIES)
    extra = sorted(set(view) - set(routed))
    if missing or extra:
        fail(f"{args.corner} view: ports missing {missing[:5]}, ports unknown {extra[:5]}")

    compared = 0
    unconstrained = 0
    skipped = 0
    worst = (0.0, "none", "")
    problems = []
    for name in sorted(set(routed) - SUPPLIES):
        kind, *routed_slacks = routed[name]
        if kind == "clock" or LATENCY_FREE.match(name):
            skipped += 1
            continue
        for check, routed_slack, view_slack in zip(("setup", "hold"), routed_slacks, view[name][1:]):
            if routed_slack == view_slack == "INF":
                unconstrained += 1
                continue
            if "INF" in (routed_slack, view_slack):
                problems.append(f"{name} {check}: {routed_slack} routed, {view_slack} through the view")
                continue
            difference = abs(float(routed_slack) - float(view_slack))
            compared += 1
            if difference > worst[0]:
                worst = (difference, name, check)
            if difference > args.tolerance:
                problems.append(f"{name} {check}: {float(routed_slack):.2f} ps routed, "
                                f"{float(view_slack):.2f} ps through the view")

    print(f"views timing {args.corner}: {compared} slacks compared, {unconstrained} unconstrained on both sides, "
          f"{skipped} clock and latency-free ports left out")
    print(f"views timing {args.corner}: largest difference {worst[0]:.2f} ps ({worst[1]} {worst[2]}), "
          f"tolerance {args.tolerance:.2f} ps")
    if compared == 0:
        fail(f"{args.corner} view: no slack to compare")
    if problems:
        for problem in problems[:10]:
            print(f"  {problem}")
        fail(f"{args.corner} view: {len(problems)} port slacks differ from the routed timing")
    print(f"views timing {args.corner}: PASS")


def read_lef(path):
    if not path.exists():
        fail(f"no LEF {path}")
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    shapes = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": set()}
            shapes = pins[pin]["shapes"]
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "OBS":
            pin = None
            shapes = set()
            obstructions = shapes
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
        elif words[0] == "RECT":
            if shapes is None or layer is None:
                fail(f"{path}:{number}: a RECT outside a pin or obstruction")
            shapes.add((layer, *(round(float(word) * 1000) for word in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            shapes = None
    if size is None:
        fail(f"{path}: no SIZE")
    return size, pins, obstructions


def read_database(path):
    if not path.exists():
        fail(f"no table {path}")
    die = None
    pins = {}
    straps = {name: set() for name in SUPPLIES}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "die" and len(fields) == 6:
            x0, y0, x1, y1, dbu = map(int, fields[1:])
            if dbu != 1000:
                fail(f"{path}: {dbu} database units a micron, not 1000")
            die = (x0, y0, x1, y1)
        elif fields[0] == "pin" and len(fields) == 8 and die:
            name, direction, layer = fields[1:4]
            x0, y0, x1, y1 = (int(value) for value in fields[4:])
            pin = pins.setdefault(name, {"direction": direction, "shapes": set()})
            pin["shapes"].add((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]))
        elif fields[0] == "strap" and len(fields) == 7 and die and fields[1] in straps:
            x0, y0, x1, y1 = (int(value) for value in fields[3:])
            straps[fields[1]].add((fields[2], x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]))
        else:
            fail(f"{path}:{number}: unreadable line {line!r}")
    if die is None:
        fail(f"{path}: no die")
    return die, pins, straps


def lef(args):
    size, lef_pins, obstructions = read_lef(args.lef)
    die, pins, straps = read_database(args.pins)
    problems = []

    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        problems.append(f"size {size[0] / 1000} by {size[1] / 1000} um, the die is {width / 1000} by {height / 1000}")

    for name in sorted(set(pins) - set(lef_pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(lef_pins) - set(pins)):
        problems.append(f"pin {name} is not in the database")

    for name in sorted(set(pins) & set(lef_pins)):
        expected = set(pins[name]["shapes"])
        if name in SUPPLIES:
            # The supply pins are the M9 straps, and the M8 straps beside them.
            expected |= {shape for shape in straps[name] if shape[0] == "M8"}
            if not any(shape[0] == "M8" for shape in expected) or not any(shape[0] == "M9" for shape in expected):
                problems.append(f"pin {name}: the database has no M8 or no M9 strap")
        elif pins[name]["direction"] != lef_pins[name]["direction"]:
            problems.append(f"pin {name}: direction {lef_pins[name]['direction']}, "
                            f"the database has {pins[name]['direction']}")
        found = lef_pins[name]["shapes"]
        if found != expected:
            wrong = sorted(found - expected)[:2]
            lost = sorted(expected - found)[:2]
            problems.append(f"pin {name}: shapes {wrong} not in the database, {lost} missing")

    whole = (0, 0, width, height)
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if (layer, *whole) not in obstructions:
            problems.append(f"{layer} is not blocked over the whole block")
    for shape in sorted(obstructions):
        if shape[0] in ("M8", "M9"):
            problems.append(f"obstruction on {shape[0]}, where the supply pins lie")

    signal = len(set(pins) - SUPPLIES)
    print(f"views LEF: size {size[0] / 1000:.3f} by {size[1] / 1000:.3f} um, {signal} signal pins, "
          f"supply pins on {sum(len(lef_pins.get(name, {}).get('shapes', ())) for name in SUPPLIES)} straps")
    if problems:
        for problem in problems[:10]:
            print(f"  {problem}")
        fail(f"LEF does not match the routed database ({len(problems)} found)")
    print("views LEF: PASS")


def bad_lef(args):
    text = args.lef.read_text()
    pin = re.escape(args.pin)
    block = re.search(rf"\n  PIN {pin}\n.*?\n  END {pin}\n", text, re.S)
    if not block:
        fail(f"{args.lef}: no pin {args.pin}")
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    # Side pins lie across their edge, south pins along x.
    track = 0.048
    if x1 - x0 > y1 - y0:
        moved = f"RECT  {x0:.3f} {y0 + track:.3f} {x1:.3f} {y1 + track:.3f} ;"
    else:
        moved = f"RECT  {x0 + track:.3f} {y0:.3f} {x1 + track:.3f} {y1:.3f} ;"
    start = block.start() + rect.start()
    args.out.write_text(text[:start] + moved + text[block.start() + rect.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", type=pathlib.Path, required=True)
    command.add_argument("--out", type=pathlib.Path, required=True)
    command = commands.add_parser("timing")
    command.add_argument("--corner", required=True)
    command.add_argument("--routed", type=pathlib.Path, required=True)
    command.add_argument("--view", type=pathlib.Path, required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command = commands.add_parser("lef")
    command.add_argument("--lef", type=pathlib.Path, required=True)
    command.add_argument("--pins", type=pathlib.Path, required=True)
    command = commands.add_parser("bad-lef")
    command.add_argument("--lef", type=pathlib.Path, required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    {"wrapper": wrapper, "timing": timing, "lef": lef, "bad-lef": bad_lef}[args.command](args)


if __name__ == "__main__":
    main()

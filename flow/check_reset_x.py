#!/usr/bin/env python3
"""Four-state reset check of the RTL: no control output unknown after both resets,
and the MAC and PCS control outputs known and low from the first clk_port edge of
each port reset on, at power-up and in mid-traffic.

prepare: writes the file list (the design's RTL, the kit cells that the RTL
instantiates, the macro model and the testbench flow/check_reset_x.sv).
bad: does the same for a copy of the RTL with a patch applied (group bank 0's
gate shut in reset, tests/faults/gate_shut_in_reset.patch), which `make
check-reset-x-bad` must see fail.
judge: reads the simulator's log.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_scan_shift import write_cell_models  # noqa: E402

KIT_CELLS = ("ICGx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "AO22x2_ASAP7_75t_L")
MACRO = "fakeram7_256x256"
OUTPUTS = ("mac_tx_ready", "pcs_tx_valid", "pcs_tx_start", "mac_rx_valid", "mac_rx_start",
           "ahb_hreadyout", "ahb_hresp", "irq")


def fail(message):
    print(f"reset check: FAIL: {message}")
    sys.exit(1)


def rtl_files(design):
    files = [pathlib.Path(name) for name in json.loads(pathlib.Path(design).read_text())["files"]]
    missing = [str(name) for name in files if not name.exists()]
    if missing:
        fail(f"missing RTL {missing}")
    return files


def used_kit_cells(files):
    text = "".join(name.read_text() for name in files)
    found = set(re.findall(r"^\s*(\w+_ASAP7_75t_S?L)\s+\w+", text, re.M))
    unknown = found - set(KIT_CELLS)
    if unknown:
        fail(f"the RTL instantiates kit cells {sorted(unknown)} that this check has no list entry for")
    return found


def prepare(arguments, files):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    models = pathlib.Path(arguments.models)
    macro = models / f"{MACRO}.v"
    if not macro.exists():
        fail(f"no macro model {macro}")
    write_cell_models(used_kit_cells(files), models, work / "cells.v")
    bench = pathlib.Path(arguments.bench)
    if not bench.exists():
        fail(f"no testbench {bench}")
    listed = [work / "cells.v", macro] + [name.resolve() for name in files] + [bench.resolve()]
    (work / "files.f").write_text("".join(f"{name}\n" for name in listed))


def make_bad(arguments):
    files = rtl_files(arguments.design)
    work = pathlib.Path(arguments.work)
    patch = pathlib.Path(arguments.patch).resolve()
    if not patch.exists():
        fail(f"no patch {patch}")
    copies = []
    for name in files:
        if name.is_absolute():
            fail(f"{name} is not under the project, so it can't be copied for the patch")
        copy = work / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, copy)
        copies.append(copy)
    done = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i", str(patch)],
                          capture_output=True, text=True)
    print(done.stdout + done.stderr, end="")
    if done.returncode:
        fail(f"{patch.name} does not apply to the RTL")
    print(f"reset check: RTL copied to {work} and patched with {patch.name}")
    prepare(arguments, copies)


def judge(arguments):
    log = pathlib.Path(arguments.log)
    if not log.exists():
        fail(f"no simulation log {log}")
    status = log.with_name("sim.status")
    if not status.exists() or status.read_text().strip() != "0":
        fail(f"the simulator did not end cleanly, see {log}")
    text = log.read_text()
    lines = re.findall(r"^.*RESET .*$", text, re.M)
    for line in lines:
        print(line.strip())
    reported = {match for match in re.findall(r"RESET (\w+) unknown_cycles", text)}
    missing = sorted(set(OUTPUTS) - reported)
    if missing:
        fail(f"no figure for {missing}")
    if not re.search(r"^.*RESET traffic reset asserted at cycle \d+ with mac_rx_valid 1 pcs_tx_valid 1", text, re.M):
        fail("no port reset in mid-traffic")
    if not re.search(r"^.*RESET pass\s*$", text, re.M):
        fail("control outputs unknown after reset")
    print("reset check: pass")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    for name in ("prepare", "bad"):
        step = steps.add_parser(name)
        step.add_argument("--design", required=True, help="design.json")
        step.add_argument("--models", required=True, help="the platform's verilog folder")
        step.add_argument("--bench", required=True)
        step.add_argument("--work", required=True)
        if name == "bad":
            step.add_argument("--patch", required=True, help="a patch of the RTL, for patch -p1")
    step = steps.add_parser("judge")
    step.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments, rtl_files(arguments.design))
    elif arguments.step == "bad":
        make_bad(arguments)
    else:
        judge(arguments)

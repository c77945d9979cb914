#!/usr/bin/env python3
"""The floorplan check must fail on a placed DEF whose die has grown with the netlist.

The bad DEF takes the flow's own placed DEF and gives it the outline that the
synthesized area of a later netlist gave (280.692 by 216.000 um).
"""
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", required=True)
parser.add_argument("--lef-dir", required=True)
arguments = parser.parse_args()

build = pathlib.Path(arguments.build)
text = (build / "place.def").read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
grown, count = re.subn(r"DIEAREA \( 0 0 \) \( \d+ \d+ \)",
                       f"DIEAREA ( 0 0 ) ( {round(280.692 * units)} {round(216.000 * units)} )", text, count=1)
if count != 1:
    sys.exit("no die area in the placed DEF")
bad = build / "tests" / "wrong_outline.def"
bad.parent.mkdir(parents=True, exist_ok=True)
bad.write_text(grown)

result = subprocess.run([sys.executable, "flow/check_floorplan.py", "--build", str(build), "--def", str(bad),
                         "--lef-dir", arguments.lef_dir], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and "not the frozen 280.530 by 215.730" in result.stdout:
    print("wrong outline: the floorplan check failed, as it must")
    sys.exit(0)
print("wrong outline: the floorplan check did not catch the grown outline")
sys.exit(1)

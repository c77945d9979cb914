#!/usr/bin/env python3
"""The floorplan check must fail on a placed DEF with a replay macro turned R0.

The bad DEF is made from the flow's own placed DEF at test time, by the same
damage that the floorplan fault of sign-off plants.
"""
import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "faults"))
from flip_macro import flip_replay_macro  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", required=True)
parser.add_argument("--lef-dir", required=True)
arguments = parser.parse_args()

build = pathlib.Path(arguments.build)
text = (build / "place.def").read_text()
flipped = flip_replay_macro(text)
if flipped is None:
    sys.exit("no mirrored replay macro in the placed DEF")
bad = build / "tests" / "flipped_macro.def"
bad.parent.mkdir(parents=True, exist_ok=True)
bad.write_text(flipped)

result = subprocess.run([sys.executable, "flow/check_floorplan.py", "--build", str(build), "--def", str(bad),
                         "--lef-dir", arguments.lef_dir], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and "u_replay_buffer macros west to east" in result.stdout:
    print("flipped macro: the floorplan check failed, as it must")
    sys.exit(0)
print("flipped macro: the floorplan check did not catch the flipped macro")
sys.exit(1)

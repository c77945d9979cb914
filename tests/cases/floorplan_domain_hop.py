#!/usr/bin/env python3
"""The floorplan check must fail on a chain that passes between clock domains without a lockup latch.

The bad DEF takes the flow's own placed DEF and, in every chain that the scan
report gives more than one domain, moves the loads of each lockup latch's output
onto its input net, so that the latch drives nothing.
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
report = (build / "reports" / "scan_chains.tsv").read_text().splitlines()[1:]
mixed = [line.split("\t")[0] for line in report if "," in line.split("\t")[1]]
if not mixed:
    sys.exit("no chain of the scan report spans two clock domains, so there is nothing to damage")

text = (build / "place.def").read_text()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.split(r"\n(?=\s*- )", text[start:end])

# Each latch's input net and the terminals that its output net drives
latch_pattern = "|".join(re.escape(f"scan_lockup_{chain}_") for chain in mixed)
inputs, outputs = {}, {}
for index, net in enumerate(nets):
    for latch, pin in re.findall(rf"\(\s*((?:{latch_pattern})\d+)\s+(D|Q)\s*\)", net):
        (inputs if pin == "D" else outputs)[latch] = index
if not inputs or sorted(inputs) != sorted(outputs):
    sys.exit("the lockup latches of the mixed chains were not found in the placed DEF")

# Every load of a latch's output moves to its input net
for latch in inputs:
    own = re.search(rf"\(\s*{re.escape(latch)}\s+Q\s*\)", nets[outputs[latch]]).group(0)
    loads = [terminal for terminal in re.findall(r"\(\s*\S+\s+\S+\s*\)", nets[outputs[latch]]) if terminal != own]
    if not loads:
        sys.exit(f"{latch} drives nothing")
    for terminal in loads:
        nets[outputs[latch]] = nets[outputs[latch]].replace(terminal, "", 1)
    nets[inputs[latch]] = re.sub(r"\(", " ".join(loads) + " (", nets[inputs[latch]], count=1)

bad = build / "tests" / "domain_hop.def"
bad.parent.mkdir(parents=True, exist_ok=True)
bad.write_text(text[:start] + "\n".join(nets) + text[end:])

result = subprocess.run([sys.executable, "flow/check_floorplan.py", "--build", str(build), "--def", str(bad),
                         "--lef-dir", arguments.lef_dir], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and "without a lockup latch" in result.stdout:
    print("domain hop: the floorplan check failed, as it must")
    sys.exit(0)
print("domain hop: the floorplan check did not catch the chain that passes between domains unlatched")
sys.exit(1)

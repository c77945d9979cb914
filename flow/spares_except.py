#!/usr/bin/env python3
"""Writes the [frozen] except list of the spare level from the stage's scan links, into a configuration or to the output."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("links", help="reports/spares_links.txt of the spare stage")
parser.add_argument("--config", help="configuration whose except list is replaced")
arguments = parser.parse_args()

rows = pathlib.Path(arguments.links).read_text().splitlines()
if not rows or rows[0].split("\t") != ["chain", "from", "flop", "to"]:
    sys.exit(f"spares_except: {arguments.links} has no link table")

# Each flop after a new link takes its scan input from a spare flop.
registers = set()
for row in rows[1:]:
    fields = row.split("\t")
    if len(fields) != 4 or not fields[2].startswith("spare_"):
        sys.exit(f"spares_except: unreadable link '{row}'")
    registers.add(re.sub(r"\$_[A-Z0-9_]+$", "", fields[3]))
if not registers:
    sys.exit("spares_except: no links")

names = ["spare_*"] + sorted(registers)
lines = []
line = "except = ["
for name in names:
    item = f'"{name}", '
    if len(line) + len(item) > 118:
        lines.append(line.rstrip())
        line = "    "
    line += item
lines.append(line.rstrip(", ") + "]")
text = "\n".join(lines) + "\n"
if not arguments.config:
    print(text, end="")
    sys.exit(0)

config = pathlib.Path(arguments.config)
old = config.read_text()
match = re.search(r"^except = \[.*?\]\n", old, re.MULTILINE | re.DOTALL)
if not match or old.count("\nexcept = [") != 1:
    sys.exit(f"spares_except: {config} has no single except list")
config.write_text(old[:match.start()] + text + old[match.end():])
print(f"spares_except: {len(registers)} registers behind new scan links written to {config}")

#!/usr/bin/env python3
"""Constraints for writing and judging the timing views: the functional SDC
without its set_driving_cell commands."""
import argparse
import pathlib
import re

# The parent drives the block's pins with its own cells, so the views are
# written without the block's stand-in driver.
DROPPED = re.compile(r"^\s*set_driving_cell\b")


def commands(lines):
    """Group the lines into commands, joining backslash continuations."""
    command = []
    for line in lines:
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield command
            command = []
    if command:
        yield command


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    kept = [f"# {args.sdc} without set_driving_cell, for the timing views\n"]
    dropped = 0
    with args.sdc.open() as source:
        for command in commands(source):
            if DROPPED.match(command[0]):
                dropped += 1
            else:
                kept.extend(command)
    args.out.write_text("".join(kept))
    print(f"{args.out}: {dropped} set_driving_cell commands dropped")


if __name__ == "__main__":
    main()

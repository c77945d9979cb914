#!/usr/bin/env python3
"""Damage: one mirrored replay macro of a placed DEF turned to R0."""
import argparse
import pathlib
import re
import sys


def flip_replay_macro(text):
    """The DEF text with its first mirrored replay macro unmirrored, or None if it has none."""
    flipped, count = re.subn(r"(- u_replay_buffer\S+ fakeram7_256x256 \+ FIXED \( \S+ \S+ \) )FN", r"\1N", text, count=1)
    return flipped if count == 1 else None


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--out", required=True, help="the DEF written, which may be the same file")
    arguments = parser.parse_args()
    flipped = flip_replay_macro(pathlib.Path(arguments.def_file).read_text())
    if flipped is None:
        sys.exit(f"no mirrored replay macro in {arguments.def_file}")
    pathlib.Path(arguments.out).write_text(flipped)
    print(f"flipped macro: wrote {arguments.out} with a replay macro turned R0")

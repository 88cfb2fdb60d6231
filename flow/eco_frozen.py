#!/usr/bin/env python3
"""Writes the frozen check's exceptions of the ECO's sign-off configuration
from the change list of the ECO stage (reports/eco_function_changes.txt)."""

import argparse
import re
import sys

BEGIN = "# except list, written by flow/eco_frozen.py from the ECO stage's change list"
END = "# end of the written except list"

GROUPS = [
    ("removed", "removed: dead gates of the changed registers' old cones, swept"),
    ("resized_moved", "moved: changed registers that also drive a cone leaf, one size up, and legalized"),
    ("moved", "moved: release cells that legalization shifted to seat the added cells"),
    ("added_register", "clock tree: registers that the patch adds, each on the clock leaf of a neighbour"),
    ("clock_leaf", "clock tree: copies of a crowded leaf buffer for the added registers"),
]


def read_changes(path):
    changes = {key: [] for key, _ in GROUPS}
    resized = set()
    moved = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] not in ("removed", "resized", "moved", "added"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            kind, name, master = fields
            name = name.replace("\\", "")
            if kind == "removed":
                changes["removed"].append(name)
            elif kind == "resized":
                resized.add(name)
            elif kind == "moved":
                moved.append(name)
            elif "eco_clock_leaf_" in name:
                changes["clock_leaf"].append(name)
            elif re.search(r"__s?df", master):
                changes["added_register"].append(name)
    for name in moved:
        changes["resized_moved" if name in resized else "moved"].append(name)
    return changes


def except_block(changes):
    lines = [BEGIN, "except = ["]
    for key, label in GROUPS:
        names = sorted(changes[key])
        if not names:
            continue
        lines.append(f"  # {label} ({len(names)})")
        if key == "clock_leaf":
            lines.append('  "*/eco_clock_leaf_*",')
            continue
        lines.extend(f'  "{name}",' for name in names)
    lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    changes = read_changes(args.changes)
    with open(args.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"{args.config}: no single written except list to replace")
    start = text.index(BEGIN)
    end = text.index(END) + len(END) + 1
    text = text[:start] + except_block(changes) + text[end:]
    with open(args.config, "w") as handle:
        handle.write(text)
    counts = ", ".join(f"{len(changes[key])} {key}" for key, _ in GROUPS)
    print(f"eco_frozen: {counts}")


if __name__ == "__main__":
    main()

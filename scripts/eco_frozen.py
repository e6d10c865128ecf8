#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py    Frozen table of the ECO's sign-off configuration
# ============================================================================

"""Write the [frozen] table that holds the ECO layout to the release 1.0
database, with the exceptions that the ECO's cell list names. With --check
the committed table must equal the one written from the current layout."""

import argparse
import sys

HEADER = """\
# ----------------------------------------------------------------------------
# harmonium_tsb_oversize.frozen.toml    What the ECO keeps of release 1.0
# ----------------------------------------------------------------------------

# Written by scripts/eco_frozen.py from the ECO stage's cell list; do not edit.
"""

REASON = ("the ECO adds the new flops and the cells of the copied cones, "
          "renames the word-select register whose reset it removes, hangs "
          "the new and renamed flops on the leaves of their clock gates, and "
          "its sweep removes the 1.0 gates that no longer drive anything")


def read_cells(path):
    lists = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words:
                lists[words[0]] = words[1:]
    for key in ("added", "removed", "renamed"):
        if key not in lists:
            sys.exit(f"eco_frozen: {path} has no '{key}' line")
    return lists


def quoted(name):
    return '"' + name.replace("\\", "\\\\") + '"'


def table(lists, start):
    registers = [name for name in lists["added"] if not name.startswith("eco_oversize_")]
    names = sorted(set(registers) | set(lists["removed"]) | set(lists["renamed"]))
    lines = [HEADER, "[frozen]", f"start  = {quoted(start)}",
             'keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
             "except = ["]
    lines += [f"    {quoted(name)}," for name in names]
    lines += ["]", f"reason = {quoted(REASON)}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell list of the ECO patch stage")
    parser.add_argument("--start", required=True, help="start database as the configuration names it")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file instead of writing it")
    arguments = parser.parse_args()

    text = table(read_cells(arguments.cells), arguments.start)
    if arguments.check:
        try:
            with open(arguments.output) as stream:
                committed = stream.read()
        except OSError as error:
            sys.exit(f"eco_frozen: {error}")
        if committed != text:
            sys.exit(f"eco_frozen: {arguments.output} differs from the table of {arguments.cells}")
        print(f"{arguments.output} matches {arguments.cells}")
        return 0
    with open(arguments.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# design_json.py    Prints one field of design.json for make
# ============================================================================

import json
import sys

def defines(value):
    if isinstance(value, dict):
        return [f"{name}={setting}" for name, setting in value.items()]
    return value or []


FIELDS = {
    "top": lambda design: [design["top"]],
    "files": lambda design: design["files"],
    "inc": lambda design: design.get("inc") or [],
    "defines": lambda design: defines(design.get("defines")),
    "clocks": lambda design: [clock["port"] for clock in design["clocks"]],
}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in FIELDS:
        sys.exit(f"usage: design_json.py DESIGN_JSON {{{','.join(FIELDS)}}}")
    path, field = sys.argv[1:]
    try:
        with open(path) as stream:
            design = json.load(stream)
        values = FIELDS[field](design)
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"design_json: {path}: {field}: {error}")
    print(" ".join(str(value) for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())

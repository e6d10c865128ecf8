# ============================================================================
# drc_windows.py    Distinct die windows covered by one or more drc runs
# ============================================================================

# The sign-off drc check runs its deck on a draw of the die's windows and
# leaves one clipped GDS per window in its drc folder. This script counts the
# windows that the given folders cover together, each window known by the
# centre of its active layer to the nearest 5 um. Run it with the klayout
# Python module ($PYTHON_EXE), giving each run's drc folder. A folder without
# window files, or a window without active shapes, stops it.

import glob
import sys

import klayout.db as db

ACTIVE = (1, 0)
GRID_UM = 5.0


def centres(folder):
    files = sorted(glob.glob(folder + "/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    found = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        box = None
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == ACTIVE:
                box = top.dbbox_per_layer(index)
        if box is None or box.empty():
            sys.exit(f"drc_windows: {name} has no active shapes")
        centre = box.center()
        found.add((round(centre.x / GRID_UM), round(centre.y / GRID_UM)))
    return found


def main(folders):
    if not folders:
        sys.exit("usage: drc_windows.py DRC_FOLDER [DRC_FOLDER ...]")
    union = set()
    for folder in folders:
        windows = centres(folder)
        print(f"{folder}: {len(windows)} windows")
        union |= windows
    print(f"together: {len(union)} distinct windows")


if __name__ == "__main__":
    main(sys.argv[1:])

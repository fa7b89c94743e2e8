import glob
import os
import sys

import klayout.db as db

LAYERS = (25, 21, 30, 20)


# A window is known by the centre of its clipped metal, rounded to 2 um,
# since the runs keep no window index. The same window gives the same
# centre in every draw.
def centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox()
            return (round(box.center().x * layout.dbu / 2.0), round(box.center().y * layout.dbu / 2.0))
    # a window over an empty area holds a few cells at most
    box = top.bbox()
    if box.empty():
        raise SystemExit(f"FAIL  no shapes in {path}")
    return (round(box.center().x * layout.dbu / 2.0), round(box.center().y * layout.dbu / 2.0))


def main(folders):
    if not folders:
        raise SystemExit("usage: drc_windows.py RUN_FOLDER...")
    seen = {}
    for folder in folders:
        windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not windows:
            raise SystemExit(f"FAIL  no windows in {folder}/drc")
        for path in windows:
            seen.setdefault(centre(path), set()).add(folder)
        print(f"{folder}: {len(windows)} windows")
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])

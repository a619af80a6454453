#!/usr/bin/env python3
# Windows that a sampled DRC run drew, and a map of several draws.
#   drc_windows.py list DRC_FOLDER WIDTH HEIGHT COLUMNS ROWS > draw.txt
#   drc_windows.py map COLUMNS ROWS draw.txt...
import glob
import os
import re
import sys

VIA_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0))


def list_windows(folder, width, height, columns, rows):
    import klayout.db as db

    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        sys.exit(f"no window GDS in {folder}")
    pitch_x = width / columns
    pitch_y = height / rows
    for path in sorted(files, key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()

        # Cell shapes reach past a window's edge, vias are cut at it.
        region = db.Region()
        for layer, datatype in VIA_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"{path}: no via shapes to place the window by")
        box = region.bbox().to_dtype(layout.dbu)
        column = int(box.center().x // pitch_x)
        row = int(box.center().y // pitch_y)
        print(f"{column} {row}")


def draw_map(columns, rows, paths):
    draws = []
    for path in paths:
        cells = set()
        for line in open(path):
            column, row = (int(field) for field in line.split())
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"{path}: window {column} {row} outside the grid")
            cells.add((column, row))
        draws.append(cells)
    union = set()
    for path, cells in zip(paths, draws):
        new = len(cells - union)
        union |= cells
        print(f"{os.path.basename(path)}: {len(cells)} windows, {new} not drawn before, {len(union)} of {columns * rows} in all")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            count = sum((column, row) in cells for cells in draws)
            line += "." if count == 0 else str(min(count, 9))
        print(line)


if sys.argv[1] == "list":
    list_windows(sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), int(sys.argv[5]), int(sys.argv[6]))
elif sys.argv[1] == "map":
    draw_map(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4:])
else:
    sys.exit("usage: drc_windows.py list|map ...")

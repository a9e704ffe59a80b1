"""Windows covered by signoff's sampled DRC runs of one level, and their union.

signoff cuts the die into a grid of windows of at most 10 um a side and checks
a sample of them. Each window's GDS keeps the die's boundary and the shapes
that reach into the window, whole.
"""
import glob
import hashlib
import math
import os
import sys

import klayout.db as kdb


def window_cells(folder):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"FAIL drc_windows: no window GDS in {folder}/drc")
    cells = set()
    grid = None
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"FAIL drc_windows: {path} has no top cell")
        die = top.dbbox()
        columns = math.ceil(die.width() / 10.0 - 1e-9)
        rows = math.ceil(die.height() / 10.0 - 1e-9)
        grid = (columns, rows, die)
        # The same window of the same layout holds the same shapes, so a digest
        # of them tells it from every other window.
        digest = hashlib.sha1()
        count = 0
        for index in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
            boxes = []
            for shape in top.begin_shapes_rec(index).each():
                box = shape.shape().bbox().transformed(shape.trans())
                if box != top.bbox():
                    boxes.append((box.left, box.bottom, box.right, box.top))
            boxes.sort()
            count += len(boxes)
            digest.update(f"{layout.get_info(index)}:{boxes}".encode())
        if count == 0:
            sys.exit(f"FAIL drc_windows: {path} holds no shape inside the die")
        cells.add(digest.hexdigest())
    return cells, grid, len(files)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drc_windows.py LEVEL RUN_FOLDER [RUN_FOLDER ...]")
    level = sys.argv[1]
    union = set()
    total = None
    print(f"{level}: DRC windows by run")
    for folder in sys.argv[2:]:
        cells, (columns, rows, die), files = window_cells(folder)
        total = columns * rows
        new = len(cells - union)
        union |= cells
        print(f"  {folder}: {files} window files, {len(cells)} distinct windows, {new} not in the runs above")
    print(f"  union: {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%)")


main()

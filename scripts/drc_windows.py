#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os

import klayout.db as db

PITCH = 10.0    # the windows' grid, in um from the die's origin


def window_of(path):
    """Column and row of a clipped window: the grid cell that holds most centres of the layers cut short."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 3 * PITCH or box.height() > 3 * PITCH:
            continue
        votes[(int(box.center().x // PITCH), int(box.center().y // PITCH))] += 1
    if not votes:
        raise SystemExit(f"{path}: no clipped layer")
    return votes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(
        description="Windows of the die that sign-off's DRC runs clipped and checked, by column and row.")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("folders", nargs="+", help="the drc folders of sign-off runs")
    args = parser.parse_args()

    seen = {}
    for folder in args.folders:
        windows = sorted(window_of(path) for path in glob.glob(os.path.join(folder, "window*.gds")))
        if not windows:
            raise SystemExit(f"{folder}: no windows")
        # Beside a macro's edge few layers are cut short, and two files can vote for one cell: those are
        # counted once, so the union below is a lower bound.
        doubled = len(windows) - len(set(windows))
        windows = sorted(set(windows))
        new = [window for window in windows if window not in seen]
        for window in windows:
            seen.setdefault(window, folder)
        print(f"{folder}: {len(windows) + doubled} windows in {len(windows)} cells, {len(new)} cells not in an "
              f"earlier folder")
        print("  " + " ".join(f"{column}.{row}" for column, row in windows))
    total = math.ceil(args.die[0] / PITCH) * math.ceil(args.die[1] / PITCH)
    print(f"all: at least {len(seen)} of {total} cells ({100.0 * len(seen) / total:.0f}%)")


if __name__ == "__main__":
    main()

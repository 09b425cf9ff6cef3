"""Counts the distinct DRC windows that sign-off runs have checked.

Each sign-off DRC run leaves one clip of the layout per window it checked
(drc/windowN.gds in its output folder). A window is known by its clip's
extents on every layer, so the union of these over several runs is the set of
windows that the deck has seen. The judged markers and the markers in the
rules that stock blocks break too are read from each run's report.json.

Usage: python drc_windows.py RUN_FOLDER...   (needs the klayout module)
"""
import glob
import json
import os
import sys

import klayout.db as db


def outline(path):
    """The clip's shape extents, layer by layer. The deck clips each layer to
    the window and its halo, so one window gives the same extents in every
    run, and two windows of one run never give the same (checked below)."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    extents = []
    for index in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            extents.append((info.layer, info.datatype,
                            round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    return tuple(sorted(extents))


def main(folders):
    seen = set()
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            raise SystemExit(f"{folder}: no window clips")
        windows = {outline(clip) for clip in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"{folder}: {len(clips)} clips but {len(windows)} distinct extents")
        new = len(windows - seen)
        seen |= windows
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            raise SystemExit(f"{folder}: no report.json")
        with open(report) as handle:
            drc = json.load(handle)["checks"].get("drc")
        if drc is None:
            raise SystemExit(f"{folder}: report.json has no drc check")
        judged = drc["figures"]["drc_violations"]["value"]
        stock = drc["figures"]["drc_stock_markers"]["value"]
        print(f"{folder}: drc {drc['status']}, {len(windows)} windows, {new} not seen before, "
              f"{judged} judged markers, {stock} markers in the rules that stock blocks break too")
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])

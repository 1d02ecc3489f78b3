"""Windows checked by sign-off's DRC draws, and their markers per rule."""

import collections
import glob
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The die's 682 windows, 22 across and 31 up
COLUMNS = 22
ROWS = 31


def clip_window(path, columns, rows):
    """Column and row of a clip.

    A clip holds every shape that reaches its window, so straps run far beyond it in one
    direction. The centre is the median over the layers that stay within a window's size
    in that direction.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    xs = []
    ys = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box == die:
            continue
        if box.width() <= 1.5 * pitch_x:
            xs.append(box.center().x)
        if box.height() <= 1.5 * pitch_y:
            ys.append(box.center().y)
    if not xs or not ys:
        raise RuntimeError(f"{path}: no layer within the window")
    centre_x = sorted(xs)[len(xs) // 2]
    centre_y = sorted(ys)[len(ys) // 2]
    return int(centre_x / pitch_x), int(centre_y / pitch_y)


def main(folders, min_percent, missed_path):
    seen = set()
    failures = 0
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        violations = os.path.join(folder, "drc", "violations.txt")
        if not clips or not os.path.exists(violations):
            print(f"{folder}: no windows or no violations.txt")
            failures += 1
            continue
        boxes = set()
        for clip in clips:
            boxes.add(clip_window(clip, COLUMNS, ROWS))
            database = clip[:-4] + ".lyrdb"
            if not os.path.exists(database):
                print(f"{folder}: {os.path.basename(database)} missing")
                failures += 1
            else:
                ElementTree.parse(database)
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            print(f"{folder}: report.json missing")
            failures += 1
            continue
        check = json.load(open(report))["checks"]["drc"]
        judged = check["figures"]["drc_violations"]["value"]
        rules = collections.Counter(line.split()[0] for line in open(violations) if line.strip())
        print(f"{folder}: {len(clips)} clips on {len(boxes)} grid cells, drc {check['status']}, {judged} markers judged, "
              f"{sum(rules.values())} in all")
        for rule, count in sorted(rules.items()):
            print(f"  {rule} {count}")
        for item in check["items"]:
            if item["status"] != "pass":
                print(f"  {item['name']}: {item['text']}")
        seen |= boxes
    total = COLUMNS * ROWS
    share = 100.0 * len(seen) / total
    print(f"distinct grid cells over {len(folders)} draws: {len(seen)} of {total} ({share:.1f}%)")

    # windows in no draw, as column and row from the south-west corner
    missed = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in seen]
    print(f"windows in no draw: {len(missed)}")
    for start in range(0, len(missed), 10):
        print("  " + " ".join(f"({column},{row})" for column, row in missed[start:start + 10]))
    if missed_path:
        with open(missed_path, "w") as handle:
            handle.writelines(f"{column} {row}\n" for column, row in missed)
    if share < min_percent:
        print(f"coverage {share:.1f}% is below {min_percent}%")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    # A folder without windows, an unreadable clip, or a missing marker file or report fails.
    # A share of windows below --min-percent fails too.
    arguments = sys.argv[1:]
    # --missed FILE writes the windows in no draw, one "column row" a line.
    min_percent = 0.0
    missed_path = None
    while arguments[:1] in (["--min-percent"], ["--missed"]) and len(arguments) >= 2:
        if arguments[0] == "--min-percent":
            min_percent = float(arguments[1])
        else:
            missed_path = arguments[1]
        arguments = arguments[2:]
    if not arguments:
        print("usage: drc_windows.py [--min-percent N] [--missed FILE] SIGNOFF_OUT...")
        sys.exit(2)
    sys.exit(main(arguments, min_percent, missed_path))

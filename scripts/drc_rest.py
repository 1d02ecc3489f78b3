"""The flow's ASAP7 deck on the windows that no sign-off DRC draw reached."""

import argparse
import collections
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import COLUMNS, ROWS, clip_window  # noqa: E402

# Metal layers M1 to M9, whose pins the router streams on datatype 251 alone
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
PIN_DATATYPE = 251

SENTINEL = "DECK FINISHED"

TAP_PREFIX = "TAPCELL"
LATCHUP_REACH = 31.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--windows", help="file of (column,row) lines; computed from the draws when left out")
    parser.add_argument("--margin", type=float, default=2.0, help="um added on every side of a window")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--cpus", type=int, default=8, help="threads shared by all deck runs")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for one deck run")
    parser.add_argument("--limit", type=int, default=0, help="run only the first N windows (timing)")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of the DRC draws")
    return parser.parse_args()


def read_violations(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(path):
        raise RuntimeError(f"{path} missing")
    rules = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                [float(field) for field in fields[1:]]
            except ValueError:
                raise RuntimeError(f"{path}:{number}: unparsed line: {line.strip()}")
            rules[fields[0]] += 1
    return rules


def drawn_cells(folders, jobs):
    clips = []
    for folder in folders:
        found = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not found:
            raise RuntimeError(f"{folder}: no windows")
        clips += found
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        cells = pool.map(clip_window, clips, [COLUMNS] * len(clips), [ROWS] * len(clips))
        return set(cells)


def read_window_list(path):
    windows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*\((\d+),(\d+)\)\s*", line)
            if not match:
                raise RuntimeError(f"{path}: unparsed line: {line.strip()}")
            windows.append((int(match.group(1)), int(match.group(2))))
    if not windows:
        raise RuntimeError(f"{path}: no windows")
    return windows


def prepare_deck(source, folder, threads):
    with open(source) as handle:
        text = handle.read()

    # The deck asks for 8 threads itself; several runs side by side would then take far
    # more cores than they are given.
    text, count = re.subn(r"^threads\(\d+\)", f"threads({threads})", text, flags=re.MULTILINE)
    if count != 1:
        raise RuntimeError(f"{source}: expected one threads() line, found {count}")
    text, count = re.subn(r"</text>", f'puts "{SENTINEL}"\n</text>', text)
    if count != 1:
        raise RuntimeError(f"{source}: no </text> to close")

    path = os.path.join(folder, "asap7.lydrc")
    with open(path, "w") as handle:
        handle.write(text)
    return os.path.abspath(path)


def copy_pins(layout):
    for layer in METALS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, 0)
        for cell in layout.each_cell():
            cell.shapes(drawing).insert(cell.shapes(pins))


def window_box(die, column, row):
    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS
    return db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                   die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)


def write_clip(layout, top, box, reach, path):
    clip = layout.clip(top.cell_index(), box)

    # Taps out to the latch-up reach
    # ACTIVE.LUP.1 looks 30 um for a tap, far past any margin, and the cells hold none of
    # their own; whole tap cells from that ring keep the rule from firing at the cut.
    for instance in top.each_overlapping_inst(reach):
        if instance.cell.name.startswith(TAP_PREFIX) and not instance.dbbox().inside(box):
            layout.cell(clip).insert(instance.cell_inst)

    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(path, options)

    # The clip shares every cell that lies wholly inside the box with the top, so prune
    # only what the clip alone uses: deleting it recursively strips cells from later clips.
    layout.prune_cell(clip, -1)


def run_deck(deck, clip, report, log, timeout):
    command = ["klayout", "-b", "-rd", f"in_gds={clip}", "-rd", f"report_file={report}", "-r", deck]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


def count_markers(report, box):
    """Markers per rule whose centre lies in the window proper."""
    database = rdb.ReportDatabase("")
    database.load(report)
    if not list(database.each_category()):
        raise RuntimeError("no rule categories")
    counts = collections.Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        shapes = []
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_path():
                shapes.append(value.path().bbox())
        if not shapes:
            raise RuntimeError(f"marker of {rule} without geometry")
        bound = db.DBox()
        for shape in shapes:
            bound += shape
        centre = bound.center()
        if box.left <= centre.x < box.right and box.bottom <= centre.y < box.top:
            counts[rule] += 1
    return counts


def check_window(deck, folder, name, box, timeout):
    # The deck takes relative paths from its own folder, so pass them whole.
    clip = os.path.abspath(os.path.join(folder, name + ".gds"))
    report = os.path.abspath(os.path.join(folder, name + ".lyrdb"))
    log = os.path.abspath(os.path.join(folder, name + ".log"))
    code, seconds = run_deck(deck, clip, report, log, timeout)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if code != 0:
        return None, seconds, f"klayout exit {code}"
    if SENTINEL not in lines:
        return None, seconds, f"'{SENTINEL}' missing from {log}"

    # KLayout exits 0 when the report cannot be written after the deck's last line.
    if errors:
        return None, seconds, errors[0]
    if not os.path.exists(report):
        return None, seconds, f"{report} missing"
    try:
        counts = count_markers(report, box)
    except Exception as error:
        return None, seconds, f"{report} unparsed: {error}"
    os.remove(clip)
    return counts, seconds, None


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    folder = os.path.join(arguments.out, "windows")
    os.makedirs(folder, exist_ok=True)
    failures = []

    # Rule baseline from the draws
    baseline = collections.Counter()
    for draw in arguments.draws:
        try:
            baseline.update(read_violations(draw))
        except RuntimeError as error:
            failures.append(str(error))

    # Windows in no draw
    try:
        if arguments.windows:
            windows = read_window_list(arguments.windows)
        else:
            seen = drawn_cells(arguments.draws, arguments.jobs)
            windows = [(column, row) for row in range(ROWS) for column in range(COLUMNS)
                       if (column, row) not in seen]
    except Exception as error:
        print(f"FAIL: window list: {error}")
        return 1
    with open(os.path.join(arguments.out, "missed_windows.txt"), "w") as handle:
        for column, row in windows:
            handle.write(f"({column},{row})\n")
    print(f"{len(windows)} windows in no draw of {len(arguments.draws)}, written to "
          f"{os.path.join(arguments.out, 'missed_windows.txt')}")
    if arguments.limit:
        windows = windows[:arguments.limit]

    try:
        threads = max(1, arguments.cpus // arguments.jobs)
        deck = prepare_deck(arguments.deck, arguments.out, threads)
    except Exception as error:
        print(f"FAIL: deck: {error}")
        return 1

    # Layout with pins as metal
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = top.dbbox()
    copy_pins(layout)

    # Clips, each run as soon as it is written
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = {}
        for column, row in windows:
            name = f"c{column:02d}_r{row:02d}"
            box = window_box(die, column, row)
            write_clip(layout, top, box.enlarged(arguments.margin, arguments.margin) & die,
                       box.enlarged(LATCHUP_REACH, LATCHUP_REACH) & die, os.path.join(folder, name + ".gds"))
            job = pool.submit(check_window, deck, folder, name, box, arguments.timeout)
            pending[job] = (column, row)
        for job in concurrent.futures.as_completed(pending):
            results[pending[job]] = job.result()

    # Per window
    tally = collections.Counter()
    spread = collections.Counter()
    seconds_all = []
    with open(os.path.join(arguments.out, "windows.txt"), "w") as handle:
        for column, row in windows:
            counts, seconds, error = results[(column, row)]
            seconds_all.append(seconds)
            if error:
                failures.append(f"({column},{row}): {error}")
                handle.write(f"({column},{row}) {seconds:.0f} s FAILED {error}\n")
                continue
            rules = " ".join(f"{rule}={count}" for rule, count in sorted(counts.items()))
            handle.write(f"({column},{row}) {seconds:.0f} s {sum(counts.values())} markers {rules}\n")
            tally.update(counts)
            spread.update(counts.keys())

    # Tally against the draws' rules
    new_rules = sorted(rule for rule in tally if rule not in baseline)
    with open(os.path.join(arguments.out, "tally.txt"), "w") as handle:
        handle.write("rule markers windows in_draws\n")
        for rule in sorted(set(tally) | set(baseline)):
            handle.write(f"{rule} {tally[rule]} {spread[rule]} {baseline[rule]}\n")
    for rule in new_rules:
        failures.append(f"rule {rule}: {tally[rule]} markers in {spread[rule]} windows, none in the draws")

    print(f"{len(windows)} windows run, {sum(tally.values())} markers in them, "
          f"{max(seconds_all, default=0):.0f} s longest and {sum(seconds_all) / max(len(seconds_all), 1):.0f} s mean per window")
    for rule in sorted(tally):
        print(f"  {rule} {tally[rule]}{'' if rule in baseline else '  (not in the draws)'}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("drc-rest " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

# Kit DRC of a chip GDS in windows: the main deck with its recommended rules, and the maximal deck
# with its fill and latch-up rules, which sign-off leaves out above 10,000 cells.
# $PYTHON_EXE scripts/chip_drc.py CHIP.gds OUT_DIR [--window UM] [--halo UM] [--jobs N] [--box X0,Y0,X1,Y1]
#   [--tally]
#
# Each window is cut out of the GDS with a halo and checked alone. A marker counts when it touches
# the window itself, so that what the cut breaks in the halo is not counted and every place is
# still checked once. A marker that reaches the cut's own edge inside the die is the cut's, such as
# the acute corner where a slanted edge is cut, and is left to the neighbouring window when it lies
# inside that window's cut; a longer one counts. --tally reads the reports of an earlier run in
# OUT_DIR again.
# Exit 0 with no marker, 1 with markers, 2 when a window could not be checked.
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECKS = {
    "main": "ihp-sg13g2.drc",
    "maximal": "rule_decks/sg13g2_maximal.drc",
}
TIME_LIMIT = 3 * 3600

# A cut breaks the seal ring's Passiv ring, so Seal.n is judged only on the whole GDS, by the
# sign-off's run of the main deck.
WHOLE_DIE = {"Seal.n": "the cut breaks the Passiv ring around the seal ring"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--window", type=float, default=600.0)
parser.add_argument("--halo", type=float, default=30.0)
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--box", action="append", default=[])
parser.add_argument("--tally", action="store_true")
arguments = parser.parse_args()

deck_folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
for deck in DECKS.values():
    if not (deck_folder / deck).is_file():
        print(f"chip_drc: FAIL no deck {deck_folder / deck}")
        sys.exit(2)

out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for old in [] if arguments.tally else out.glob("w*"):
    for path in sorted(old.rglob("*"), reverse=True):
        path.unlink() if path.is_file() else path.rmdir()
    old.rmdir()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
top_name = top.name
top_index = top.cell_index()
die = top.dbbox()

# Windows
windows = []
if arguments.box:
    for text in arguments.box:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
        windows.append(db.DBox(x0, y0, x1, y1))
else:
    x = die.left
    while x < die.right:
        y = die.bottom
        while y < die.top:
            windows.append(db.DBox(x, y, min(x + arguments.window, die.right), min(y + arguments.window, die.top)))
            y += arguments.window
        x += arguments.window

# Cut-outs
for index, window in enumerate([] if arguments.tally else windows):
    folder = out / f"w{index:03d}"
    folder.mkdir()
    cut = window.enlarged(arguments.halo, arguments.halo) & die
    cell = layout.cell(layout.clip(top_index, cut))
    cell.name = f"{top_name}_w{index:03d}"
    options = db.SaveLayoutOptions()
    options.add_cell(cell.cell_index())
    layout.write(str(folder / "window.gds"), options)
    layout.prune_cell(cell.cell_index(), -1)
size = "given" if arguments.box else f"of {arguments.window:g} um"
print(f"chip_drc: {len(windows)} windows {size} with {arguments.halo:g} um halo")


# Flat, since on one 360 um window of rel-15 that took half the time of deep mode (maximal deck 408
# against 733 s, main deck 147 against 296 s, in 0.9 and 0.7 GB) with the same rules reporting.
def check(index, name):
    folder = out / f"w{index:03d}"
    report = folder / f"{name}.lyrdb"
    command = ["klayout", "-b", "-r", str(deck_folder / DECKS[name]),
               "-rd", f"input={folder / 'window.gds'}", "-rd", f"topcell={top_name}_w{index:03d}",
               "-rd", f"report={report}", "-rd", f"log={folder / (name + '.drc.log')}",
               "-rd", "threads=1", "-rd", "run_mode=flat"]
    start = time.time()
    with open(folder / f"{name}.log", "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"

    # klayout exits 0 after an error in the deck, so its log is read too.
    if code == 0 and "ERROR:" in (folder / f"{name}.log").read_text(errors="replace"):
        code = "error in log"
    if code == 0 and not report.is_file():
        code = "no report"
    return index, name, code, time.time() - start


# The maximal deck takes about four times the main deck's time, so it goes first.
failures = []
runs = [] if arguments.tally else [(index, name) for name in ("maximal", "main") for index in range(len(windows))]
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    for index, name, code, seconds in pool.map(lambda run: check(*run), runs):
        if code != 0:
            failures.append(f"window {index} {name}: {code}")
        print(f"chip_drc: window {index} {name} {seconds:.0f} s, exit {code}", flush=True)

# Markers
# A deep run reports a marker once in the cell where it lies, with that cell's placements, and a
# flat run in the top cell.
def placements(database, cell_id, known):
    if cell_id not in known:
        cell = database.cell_by_id(cell_id)
        result = []
        for reference in cell.each_reference():
            for parent in placements(database, reference.parent_cell_id, known):
                result.append(parent * reference.trans)
        known[cell_id] = result or [db.DCplxTrans()]
    return known[cell_id]


def on_cut_edge(box, window, cut, slack=0.001):
    halo = arguments.halo
    return ((box.left <= cut.left + slack and cut.left > die.left + slack and box.right < window.left + halo)
            or (box.right >= cut.right - slack and cut.right < die.right - slack and box.left > window.right - halo)
            or (box.bottom <= cut.bottom + slack and cut.bottom > die.bottom + slack and box.top < window.bottom + halo)
            or (box.top >= cut.top - slack and cut.top < die.top - slack and box.bottom > window.top - halo))


counted = {}
places = {}
cut_edge = 0
for index, window in enumerate(windows):
    cut = window.enlarged(arguments.halo, arguments.halo) & die
    for name in DECKS:
        path = out / f"w{index:03d}" / f"{name}.lyrdb"
        if not path.is_file():
            if arguments.tally:
                failures.append(f"window {index} {name}: no report")
            continue
        database = rdb.ReportDatabase("")
        database.load(str(path))
        known = {}
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            if rule in WHOLE_DIE:
                continue
            box = db.DBox()
            for value in item.each_value():
                if value.is_box():
                    box += value.box()
                elif value.is_polygon():
                    box += value.polygon().bbox()
                elif value.is_edge():
                    box += value.edge().bbox()
                elif value.is_edge_pair():
                    box += value.edge_pair().bbox()
                elif value.is_path():
                    box += value.path().bbox()
            if box.empty():
                failures.append(f"window {index} {name}: marker of {rule} without a shape")
                continue
            for placement in placements(database, item.cell_id(), known):
                placed = box.transformed(placement)
                if on_cut_edge(placed, window, cut):
                    cut_edge += 1
                elif placed.touches(window):
                    counted[rule] = counted.get(rule, 0) + 1
                    places.setdefault(rule, []).append(placed.center())

lines = []
for rule in sorted(counted):
    where = "; ".join(f"({point.x:.2f}, {point.y:.2f})" for point in places[rule][:4])
    lines.append(f"rule {rule}: {counted[rule]} markers at {where}")
for rule, reason in WHOLE_DIE.items():
    lines.append(f"rule {rule}: not judged in windows, {reason}")
lines.append(f"{cut_edge} markers on a cut's edge inside the die, left to the neighbouring windows")
for failure in failures:
    lines.append(f"not checked: {failure}")
if failures:
    verdict = "FAIL, windows not checked"
elif counted:
    verdict = f"FAIL, {sum(counted.values())} markers"
else:
    verdict = "PASS, no marker"
lines.append(f"chip_drc: {verdict} in {len(windows)} windows of {arguments.gds}")
(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(2 if failures else 1 if counted else 0)

"""The kit's KLayout DRC decks, run flat on windows of a large layout."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
DECKS = {
    "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DECK_DIR, "rule_decks", "sg13g2_maximal.drc"),
}


def read_def_boxes(def_file):
    """Die area and the outlines of the placed blocks (banks), in um."""
    units = None
    die = None
    macros = []
    in_components = False
    pending = None
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(v) / units for v in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    pending = match.group(2)
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and pending is not None:
                    if pending.startswith("RM_IHPSG13_"):
                        macros.append((pending, int(match.group(1)) / units, int(match.group(2)) / units))
                    pending = None
    if units is None or die is None:
        raise SystemExit("drc_windows: no UNITS or DIEAREA in " + def_file)
    return die, macros


def macro_boxes(layout, macros):
    """Outlines of the banks from their cells' boxes in the GDS."""
    boxes = []
    top = layout.top_cell()
    names = {name for name, _, _ in macros}
    for inst in top.each_inst():
        if inst.cell.name in names:
            boxes.append(inst.dbbox())
    if len(boxes) != len(macros):
        raise SystemExit(f"drc_windows: {len(macros)} banks in the DEF, {len(boxes)} in the GDS")
    return boxes


def tiles(die, size, banks, margin):
    """Tiles over the die, less any that lies wholly inside a bank."""
    x0, y0, x1, y1 = die
    result = []
    y = y0
    while y < y1:
        x = x0
        while x < x1:
            tile = db.DBox(x, y, min(x + size, x1), min(y + size, y1))
            if not any(bank.enlarged(-margin, -margin).contains(tile.p1) and
                       bank.enlarged(-margin, -margin).contains(tile.p2) for bank in banks):
                result.append(tile)
            x += size
        y += size
    return result


def cut(layout, window, banks, band, out):
    """Flat copy of one window, with bank shapes beyond the band taken out."""
    top = layout.top_cell()
    index = layout.clip(top.cell_index(), window)
    cell = layout.cell(index)
    cell.name = "window"
    cell.flatten(-1, True)
    inner = db.Region()
    for bank in banks:
        core = bank.enlarged(-band, -band)
        if not core.empty() and core.overlaps(window):
            inner.insert(core.to_itype(layout.dbu))
    if not inner.is_empty():
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            texts = [shape.text for shape in shapes.each() if shape.is_text()]
            region = db.Region(shapes) - inner
            shapes.clear()
            shapes.insert(region)
            for text in texts:
                if not inner.interacting(db.Region(db.Box(text.x, text.y, text.x + 1, text.y + 1))).is_empty():
                    continue
                shapes.insert(text)
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(out, options)
    layout.delete_cell(index)


def run_deck(deck, gds, folder, timeout):
    # The deck takes relative paths from the input's folder
    gds = os.path.abspath(gds)
    report = os.path.abspath(os.path.join(folder, deck + ".lyrdb"))
    log = os.path.abspath(os.path.join(folder, deck + ".log"))
    command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={gds}", "-rd", "topcell=window",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "run_mode=flat", "-rd", "threads=1"]
    with open(os.path.join(folder, deck + ".out"), "w") as output:
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"{deck}: timed out after {timeout} s"
    if done.returncode != 0:
        return None, f"{deck}: exit {done.returncode}"
    if not os.path.exists(report):
        return None, f"{deck}: no report"
    return report, None


def markers(report, dbu):
    """(rule, box) of every marker in a report."""
    database = rdb.ReportDatabase("")
    database.load(report)
    result = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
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
            raise ValueError(f"marker of {rule} with no shape that could be read")
        result.append((rule, box))
    return result


def judge(window_id, tile, window, banks, band, edge, found):
    """Markers centred in the tile, clear of the cut's edges, where the cut itself
    breaks shapes, and not wholly inside a bank, whose layout is the kit's."""
    inner_cut = window.enlarged(-edge, -edge)
    counted = []
    for deck, rule, box in found:
        if not tile.contains(box.center()):
            continue
        if not inner_cut.contains(box.p1) or not inner_cut.contains(box.p2):
            continue
        if any(bank.enlarged(-1.0, -1.0).contains(box.p1) and bank.enlarged(-1.0, -1.0).contains(box.p2)
               for bank in banks):
            continue
        counted.append({"window": window_id, "deck": deck, "rule": rule,
                        "box": [round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)]})
    return counted


def work(job):
    gds, window_id, tile, window, banks, band, edge, decks, folder, timeout = job
    tile = db.DBox(*tile)
    window = db.DBox(*window)
    banks = [db.DBox(*b) for b in banks]
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    cut_file = os.path.join(folder, "window.gds")
    cut(layout, window, banks, band, cut_file)
    found = []
    errors = []
    for deck in decks:
        report, error = run_deck(deck, cut_file, folder, timeout)
        if error:
            errors.append(f"window {window_id}: {error}")
            continue
        try:
            found += [(deck, rule, box) for rule, box in markers(report, layout.dbu)]
        except Exception as problem:  # an unreadable report fails the window
            errors.append(f"window {window_id}: {deck}: {problem}")
    os.remove(cut_file)
    counted = judge(window_id, tile, window, banks, band, edge, found)
    return window_id, counted, errors, len(found), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF: die and bank places")
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", action="append", choices=sorted(DECKS), help="default: main and maximal")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size, um")
    parser.add_argument("--margin", type=float, default=25.0,
                        help="cut beyond each tile, um (over the 20 um of the latch-up rule LU.a)")
    parser.add_argument("--edge", type=float, default=2.0, help="markers this close to a cut's edge are the cut's, um")
    parser.add_argument("--band", type=float, default=3.0, help="bank shapes kept along the outline, um")
    parser.add_argument("--window", action="append", default=[],
                        help="x0,y0,x1,y1 in um: judge only this box (cut with the margin), in place of tiles")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one deck on one window")
    args = parser.parse_args()
    decks = args.deck or ["main", "maximal"]
    for deck in decks:
        if not os.path.exists(DECKS[deck]):
            raise SystemExit(f"drc_windows: no deck {DECKS[deck]}")

    die, macros = read_def_boxes(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    banks = macro_boxes(layout, macros)
    die_box = db.DBox(*die)
    if args.window:
        chosen = [db.DBox(*[float(v) for v in text.split(",")]) for text in args.window]
    else:
        chosen = tiles(die, args.tile, banks, args.margin)
    os.makedirs(args.out, exist_ok=True)
    jobs = []
    for number, tile in enumerate(chosen):
        window = tile.enlarged(args.margin, args.margin) & die_box.enlarged(args.margin, args.margin)
        jobs.append((args.gds, number, [tile.left, tile.bottom, tile.right, tile.top],
                     [window.left, window.bottom, window.right, window.top],
                     [[b.left, b.bottom, b.right, b.top] for b in banks], args.band, args.edge, decks,
                     os.path.join(args.out, f"w{number:03d}"), args.timeout))
    print(f"drc_windows: {len(jobs)} windows of {args.tile:g} um with {args.margin:g} um around, "
          f"decks {' '.join(decks)}, {args.jobs} at a time", flush=True)

    counted = []
    errors = []
    seen = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for window_id, window_counted, window_errors, raw, seconds in pool.map(work, jobs):
            counted += window_counted
            errors += window_errors
            seen += raw
            print(f"  window {window_id:3d}: {raw} markers in the cut, {len(window_counted)} counted, "
                  f"{seconds:.0f} s{'; ' + '; '.join(window_errors) if window_errors else ''}", flush=True)

    summary = {"gds": args.gds, "decks": decks, "windows": [job[2] for job in jobs], "margin": args.margin,
               "edge": args.edge, "band": args.band, "markers_in_cuts": seen, "counted": counted, "errors": errors}
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    rules = {}
    for marker in counted:
        rules.setdefault((marker["deck"], marker["rule"]), []).append(marker["box"])
    for (deck, rule), boxes in sorted(rules.items()):
        print(f"MARKER {deck} {rule}: {len(boxes)}, first at {boxes[0]}")
    for error in errors:
        print(f"ERROR {error}")
    verdict = "PASS" if not counted and not errors else "FAIL"
    print(f"{verdict} drc-windows: {len(jobs)} windows, decks {' '.join(decks)}, "
          f"{len(counted)} markers counted, {len(errors)} errors")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

"""Bad input for make drc-windows: a copy of the final GDS with one pSD rectangle
placed 0.25 um beside a cell's pSD (the kit's rule pSD.b asks for 0.31), on open
ground clear of every other front-end shape. Prints the window to judge."""

import argparse
import re

import klayout.db as db

GAP = 0.25


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", handle.read())
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    psd = layout.layer(14, 0)
    front = [layout.layer(*pair) for pair in ((1, 0), (5, 0), (14, 0), (31, 0), (7, 0))]

    # Search the middle of the west region, where rows end beside the domain gap
    width = (int(die.group(3)) - int(die.group(1))) / 1000.0
    height = (int(die.group(4)) - int(die.group(2))) / 1000.0
    search = db.DBox(60.0, height / 2 - 20.0, 100.0, height / 2 + 20.0)
    if search.right > width:
        raise SystemExit("psd_gap: die narrower than the search box")
    near = db.Region()
    for layer in front:
        near += db.Region(top.begin_shapes_rec_touching(layer, search.to_itype(dbu)))
    near.merge()
    implants = db.Region(top.begin_shapes_rec_touching(psd, search.to_itype(dbu)))
    implants.merge()
    for polygon in implants.each():
        box = polygon.bbox().to_dtype(dbu)
        plant = db.DBox(box.right + GAP, box.bottom, box.right + GAP + 0.5, box.bottom + 0.5)
        if not search.contains(plant.p1) or not search.contains(plant.p2):
            continue
        keep_out = db.Region(plant.enlarged(0.4, 0.4).to_itype(dbu))
        if near.interacting(keep_out).count() != 1:
            continue
        if not (near.interacting(keep_out) & db.Region(db.DBox(box).to_itype(dbu))).is_empty():
            top.shapes(psd).insert(plant)
            layout.write(args.out)
            window = plant.enlarged(5.0, 5.0)
            print(f"{window.left:.3f},{window.bottom:.3f},{window.right:.3f},{window.top:.3f}")
            return
    raise SystemExit("psd_gap: no open place beside a pSD shape in the search box")


if __name__ == "__main__":
    main()

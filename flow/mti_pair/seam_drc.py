#!/usr/bin/env python3
"""DRC of the pair's seam, abutted against pulled apart."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

TOP = "mti_pair"
DRAWN = 0
FINISHED = "SEAM DECK FINISHED"


def cut(layout, zone, path):
    """Write every drawn shape that touches the zone, whole and flat."""
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(TOP)
    top = layout.cell(TOP)
    box = zone.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN:
            continue
        cell.shapes(part.layer(info.layer, DRAWN)).insert(db.Region(top.begin_shapes_rec_touching(index, box)))
    part.write(str(path))


def markers(report):
    """(rule, box in um) of every marker in a KLayout report database."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                found.append((rule, value.box()))
            elif value.is_polygon():
                found.append((rule, value.polygon().bbox()))
            elif value.is_edge_pair():
                found.append((rule, value.edge_pair().bbox()))
            elif value.is_edge():
                found.append((rule, value.edge().bbox()))
    return found


def abutment_only(together, apart, seam, gap, abutted, dbu):
    """The markers of the abutted band that no marker of the band pulled apart explains.

    The northern macro's markers come back down by the gap. A marker that
    touches one of its rule's markers of the macros apart is the same
    fault, since the deck merges a shape that runs across the seam, and
    with it its markers. Every box grows by one database unit first: an
    edge pair's box has no width or no height, and a region drops such a
    box, which made 26 markers of top-18's pair look new.
    """
    lowered = {}
    for rule, box in apart:
        if box.bottom >= seam + gap / 2:
            box = box.moved(0, -gap)
        lowered.setdefault(rule, db.Region()).insert(box.to_itype(dbu).enlarged(1))
    inner = abutted.enlarged(0, -0.6)
    new = []
    for rule, box in together:
        probe = db.Region(box.to_itype(dbu).enlarged(1))
        if box.touches(inner) and probe.interacting(lowered.get(rule, db.Region())).is_empty():
            new.append((rule, box))
    return new


def run_deck(deck, gds, folder, name):
    report = folder / f"{name}.lyrdb"
    log = folder / f"{name}.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode != 0 or FINISHED not in log.read_text():
        sys.exit(f"seam: the deck did not finish on the {name} band, see {log}")
    return markers(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the pair's GDS")
    parser.add_argument("--out", required=True, help="folder for the bands, reports and logs")
    parser.add_argument("--deck", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--reach", type=float, default=3.0, help="um of each macro checked beside the seam")
    parser.add_argument("--gap", type=float, default=10.0, help="um between the macros when pulled apart")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Run the flow's deck flat on one band, with the project's thread count
    text = ElementTree.parse(args.deck).findtext("text")
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    deck = folder / "seam.drc"
    deck.write_text(f"threads({args.threads})\n" + text + f'\nputs "{FINISHED}"\n')

    # Find the seam from the northern instance's place
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(TOP)
    places = sorted(instance.dcplx_trans.disp.y for instance in top.each_inst())
    if len(places) != 2 or places[0] != 0:
        sys.exit(f"seam: {TOP} places its instances at y {places} um, not at 0 and one macro up")
    seam, width = places[1], top.dbbox().width()
    print(f"seam: y {seam:g} um, {width:g} um wide, {args.reach:g} um of each macro")

    # Abutted, then with the northern macro lifted by the gap
    abutted = db.DBox(0, seam - args.reach, width, seam + args.reach)
    cut(layout, abutted, folder / "abutted.gds")
    north = next(instance for instance in top.each_inst() if instance.dcplx_trans.disp.y == seam)
    north.transform(db.DTrans(0, args.gap))
    cut(layout, db.DBox(0, seam - args.reach, width, seam + args.gap + args.reach), folder / "apart.gds")

    together = run_deck(deck, folder / "abutted.gds", folder, "abutted")
    print(f"seam: {len(together)} markers in the abutted band")
    apart = run_deck(deck, folder / "apart.gds", folder, "apart")
    print(f"seam: {len(apart)} markers in the band pulled apart")

    new = abutment_only(together, apart, seam, args.gap, abutted, layout.dbu)
    rules = {}
    for rule, box in new:
        rules.setdefault(rule, []).append(box)
    with open(folder / "seam_violations.txt", "w") as handle:
        for rule, boxes in sorted(rules.items()):
            for box in boxes:
                handle.write(f"{rule} {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}\n")
    for rule, boxes in sorted(rules.items()):
        print(f"seam: {rule}, {len(boxes)} markers, first at {boxes[0]}")
    if new:
        sys.exit(f"seam: FAIL, {len(new)} markers that only abutment gives, in {len(rules)} rules")
    print("seam: PASS, abutment adds no marker")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Kit DRC between neighbouring SRAM macros"""

import argparse
import glob
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

MACRO_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"FAIL macro-drc: {message}")
    sys.exit(1)


# Read each kit macro's size from its LEF
def macro_size(lef_dir, name):
    path = os.path.join(lef_dir, name + ".lef")
    if not os.path.isfile(path):
        fail(f"no LEF for {name} in {lef_dir}")
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                return float(words[1]), float(words[3].rstrip(";"))
    fail(f"{path} gives no SIZE")


# Find the macros placed in the top cell, with their outlines in um
def macro_outlines(top, lef_dir):
    macros = []
    for inst in top.each_inst():
        name = inst.cell.name
        if not name.startswith(MACRO_PREFIX):
            continue
        width, height = macro_size(lef_dir, name)
        macros.append((inst, name, inst.dcplx_trans * db.DBox(0, 0, width, height)))
    return macros


# Pair every two macros whose facing edges stand closer than the reach
def neighbours(macros, reach):
    pairs = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first][2], macros[second][2]
            gap_x = max(b.left - a.right, a.left - b.right)
            gap_y = max(b.bottom - a.top, a.bottom - b.top)
            if gap_x < -1e-6 and gap_y < -1e-6:
                fail(f"{macros[first][1]} and {macros[second][1]} overlap")
            if gap_x < -1e-6 and gap_y < reach:
                pairs.append((first, second, "y", gap_y))
            elif gap_y < -1e-6 and gap_x < reach:
                pairs.append((first, second, "x", gap_x))
    return pairs


# Cover the space between a pair and the reach into either macro
def window(a, b, axis, reach):
    if axis == "y":
        low, high = (a, b) if a.bottom < b.bottom else (b, a)
        return db.DBox(max(a.left, b.left) - reach, low.top - reach,
                       min(a.right, b.right) + reach, high.bottom + reach)
    low, high = (a, b) if a.left < b.left else (b, a)
    return db.DBox(low.right - reach, max(a.bottom, b.bottom) - reach,
                   high.left + reach, min(a.top, b.top) + reach)


# Move the second macro of a pair against the first
def plant_abutment(macros, pair):
    first, second, axis, gap = pair
    inst = macros[second][0]
    a, b = macros[first][2], macros[second][2]
    if axis == "y":
        shift = db.DVector(0, -gap if b.bottom > a.bottom else gap)
    else:
        shift = db.DVector(-gap if b.left > a.left else gap, 0)
    inst.transform(db.DTrans(shift))
    macros[second] = (inst, macros[second][1], b.moved(shift))
    print(f"macro-drc: planted fault, {macros[second][1]} moved {gap:.3f} um against {macros[first][1]}")


# Cut a window out of a cell and flatten it into a layout of its own
def cut(layout, top, box, path, top_name):
    clipped = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    layout.flatten(clipped, -1, True)
    source = layout.cell(clipped)
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top_name)
    for index in layout.layer_indexes():
        if not source.shapes(index).is_empty():
            cell.shapes(out.layer(layout.get_info(index))).insert(source.shapes(index))
    out.write(path)
    layout.delete_cell_rec(clipped)


# Place one macro alone in a top cell of its own
def alone(layout, inst, name):
    cell = layout.create_cell(name)
    cell.insert(inst.cell_inst)
    return cell


# List the markers that lie inside the window, clear of its cut edges
def markers(report_path, box, margin):
    report = rdb.ReportDatabase("")
    report.load(report_path)
    judged = box.enlarged(-margin, -margin)
    inside = []
    at_cut = 0
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        extent = db.DBox()
        for value in item.each_value():
            if value.is_edge_pair():
                extent += value.edge_pair().bbox()
            elif value.is_polygon():
                extent += value.polygon().bbox()
            elif value.is_box():
                extent += value.box()
            elif value.is_edge():
                extent += value.edge().bbox()
            elif value.is_path():
                extent += value.path().bbox()
        if extent.empty():
            fail(f"{report_path}: a {rule} marker has no shape")
        if judged.contains(extent.p1) and judged.contains(extent.p2):
            inside.append((rule, extent))
        else:
            at_cut += 1
    return inside, at_cut


def marker_key(rule, extent):
    return (rule, round(extent.left, 3), round(extent.bottom, 3), round(extent.right, 3), round(extent.top, 3))


# Run the kit's main and extra decks on one window
def run_decks(deck_dir, path, top_name, run_dir, threads, timeout):
    command = [sys.executable, os.path.join(deck_dir, "run_drc.py"), f"--path={path}",
               f"--topcell={top_name}", f"--run_dir={run_dir}", f"--mp={threads}", "--no_density"]
    with open(run_dir + ".log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the decks did not finish on {path} within {timeout} s")
    # The runner exits 1 when it finds markers, and the cut edges always give some
    with open(run_dir + ".log") as log:
        text = log.read()
    finished = "Total DRC Run time" in text
    found = "Violations were detected" in text
    if not finished or result.returncode not in (0, 1) or (result.returncode == 1 and not found):
        fail(f"the decks exited {result.returncode} on {path}, see {run_dir}.log")
    reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(reports) != 1:
        fail(f"the decks left {len(reports)} full reports in {run_dir}")
    if not glob.glob(os.path.join(run_dir, "*_sg13g2_maximal.log")):
        fail(f"the extra rules did not run on {path}")
    return reports[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "GDS"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reach", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    lef_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    if not os.path.isfile(os.path.join(deck_dir, "run_drc.py")):
        fail(f"no run_drc.py in {deck_dir}")
    os.makedirs(args.out, exist_ok=True)

    total = 0
    for level, gds in args.level:
        if not os.path.isfile(gds):
            fail(f"no layout {gds}")
        layout = db.Layout()
        layout.read(gds)
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            fail(f"{gds} has {len(tops)} top cells")
        top = layout.cell(tops[0])
        macros = macro_outlines(top, lef_dir)
        pairs = neighbours(macros, args.reach)
        print(f"macro-drc: {level} has {len(macros)} macros and {len(pairs)} neighbouring pairs within {args.reach} um")
        if not pairs:
            fail(f"{level} has no neighbouring macros to check")

        # Plant a fault in the first pair and check that pair alone
        if args.plant:
            plant_abutment(macros, pairs[0])
            first, second, axis, _ = pairs[0]
            pairs = [(first, second, axis, 0.0)]

        for number, (first, second, axis, gap) in enumerate(pairs, 1):
            box = window(macros[first][2], macros[second][2], axis, args.reach)
            name = f"{level}_{number}"
            path = os.path.join(args.out, name + ".gds")
            run_dir = os.path.join(args.out, name)
            start = time.time()
            cut(layout, top, box, path, top.name)
            report = run_decks(deck_dir, path, top.name, run_dir, args.threads, args.timeout)
            inside, at_cut = markers(report, box, args.margin)

            # Markers that a macro gives alone in the same window are the kit's own
            own = set()
            if inside:
                for side in (first, second):
                    side_name = f"{name}_alone_{side}"
                    cell = alone(layout, macros[side][0], side_name)
                    side_path = os.path.join(args.out, side_name + ".gds")
                    cut(layout, cell, box, side_path, top.name)
                    layout.delete_cell(cell.cell_index())
                    side_report = run_decks(deck_dir, side_path, top.name, os.path.join(args.out, side_name),
                                            args.threads, args.timeout)
                    own.update(marker_key(*marker) for marker in markers(side_report, box, args.margin)[0])
            faults = {}
            kit_own = 0
            for rule, extent in inside:
                if marker_key(rule, extent) in own:
                    kit_own += 1
                else:
                    faults.setdefault(rule, []).append(extent)
            count = sum(len(found) for found in faults.values())
            total += count
            print(f"macro-drc: {level} {macros[first][1]} at ({macros[first][2].left:.2f}, {macros[first][2].bottom:.2f}) "
                  f"and {macros[second][1]} at ({macros[second][2].left:.2f}, {macros[second][2].bottom:.2f}), "
                  f"{gap:.2f} um apart, window ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um: "
                  f"{count} markers, {kit_own} more that a macro gives alone, {at_cut} at the cut edges not judged, "
                  f"{time.time() - start:.0f} s")
            for rule, found in sorted(faults.items()):
                places = "; ".join(f"({extent.center().x:.3f}, {extent.center().y:.3f})" for extent in found[:3])
                print(f"macro-drc:   {rule}: {len(found)} markers, at {places} um")

    if total:
        fail(f"{total} markers between neighbouring macros")
    print("macro-drc: PASS, no marker between neighbouring macros")


if __name__ == "__main__":
    main()

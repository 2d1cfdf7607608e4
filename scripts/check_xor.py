#!/usr/bin/env python3
"""XOR of a patched layout against its start, which fails on any difference outside the patched area"""

import argparse
import sys

import klayout.db as db

SHOWN = 3


def fail(message):
    print(f"FAIL xor: {message}")
    print("check_xor: FAIL")
    sys.exit(1)


def read(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


# Boxes in um, one a line: x0 y0 x1 y1. The area is every box grown by the margin.
def read_area(path, dbu, margin):
    area = db.Region()
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                values = line.split()
                if len(values) != 4:
                    fail(f"{path} line {number}: four numbers expected, got '{line.strip()}'")
                x0, y0, x1, y1 = (round(float(value) / dbu) for value in values)
                area.insert(db.Box(x0, y0, x1, y1))
    except (OSError, ValueError) as error:
        fail(f"cannot read the patched area {path}: {error}")
    if area.is_empty():
        fail(f"{path} gives no patched area")
    return area.sized(round(margin / dbu))


def shapes(layout, top, info):
    index = layout.find_layer(info)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="layout before the patch (GDS, or DEF with --lef)")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--area", required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="um")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    start, start_top = read(args.start, args.lef)
    patched, patched_top = read(args.patched, args.lef)
    if abs(start.dbu - patched.dbu) > 1e-12:
        fail(f"database units differ: {start.dbu} and {patched.dbu}")
    area = read_area(args.area, start.dbu, args.margin)
    print(f"check_xor: {args.patched} against {args.start}, {area.count()} boxes grown by {args.margin} um")

    # layers by name, number and datatype, from both layouts
    infos = {}
    for layout in (start, patched):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.name, info.layer, info.datatype)] = info
    if not infos:
        fail("the layouts have no layers")

    outside_total = 0
    for key in sorted(infos, key=lambda item: (item[1], item[2], item[0])):
        info = infos[key]
        difference = shapes(start, start_top, info) ^ shapes(patched, patched_top, info)
        if difference.is_empty():
            continue
        outside = difference - area
        inside = difference.count() - outside.count()
        name = info.to_s()
        if outside.is_empty():
            print(f"PASS xor {name}: {inside} differences, all inside the patched area")
            continue
        outside_total += outside.count()
        places = ", ".join(f"({box.left * start.dbu:.3f}, {box.bottom * start.dbu:.3f})"
                           for box in (polygon.bbox() for polygon in list(outside.each())[:SHOWN]))
        print(f"FAIL xor {name}: {outside.count()} differences outside the patched area, first at {places}")

    if outside_total:
        print(f"check_xor: FAIL, {outside_total} differences outside the patched area")
        sys.exit(1)
    print("PASS xor: no difference outside the patched area")
    print("check_xor: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds the levels that a metal-only change leaves alone to the release it starts from.

    eco_unchanged.py [--same OLD NEW].. [--gds OLD NEW --may-differ CELL..]

Each --same pair must be byte for byte equal. The --gds pair is compared cell by cell: every
cell of either file must be in both, with the same shapes on every layer and the same instances,
except the cells named by --may-differ, whose differing layers are printed.
"""
import argparse
import hashlib
import sys

import klayout.db as db


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def instances(cell, layout):
    found = []
    for instance in cell.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


def cell_differences(old, new, name):
    """The layers on which a cell's own shapes differ, and whether its instances do."""
    old_cell = old.cell(name)
    new_cell = new.cell(name)
    layers = []
    keys = {(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()}
    for layer, datatype in sorted(keys):
        old_index = old.find_layer(layer, datatype)
        new_index = new.find_layer(layer, datatype)
        old_region = db.Region(old_cell.shapes(old_index)) if old_index is not None else db.Region()
        new_region = db.Region(new_cell.shapes(new_index)) if new_index is not None else db.Region()
        old_texts = old_cell.shapes(old_index).size() if old_index is not None else 0
        new_texts = new_cell.shapes(new_index).size() if new_index is not None else 0
        if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
            layers.append("%d/%d" % (layer, datatype))
    return layers, instances(old_cell, old) != instances(new_cell, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
    parser.add_argument("--gds", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--may-differ", nargs="*", default=[])
    args = parser.parse_args()
    if not args.same and not args.gds:
        parser.error("nothing to compare")

    failures = []
    for old, new in args.same:
        if digest(old) != digest(new):
            failures.append("%s differs from %s" % (new, old))
        else:
            print("eco_unchanged: %s equals %s" % (new, old))

    if args.gds:
        old = db.Layout()
        old.read(args.gds[0])
        new = db.Layout()
        new.read(args.gds[1])
        old_names = {cell.name for cell in old.each_cell()}
        new_names = {cell.name for cell in new.each_cell()}
        for name in sorted(old_names - new_names):
            failures.append("cell %s of %s is missing from %s" % (name, args.gds[0], args.gds[1]))
        for name in sorted(new_names - old_names):
            failures.append("cell %s of %s is new" % (name, args.gds[1]))
        compared = 0
        for name in sorted(old_names & new_names):
            layers, moved = cell_differences(old, new, name)
            compared += 1
            if not layers and not moved:
                continue
            what = ("layers %s" % ", ".join(layers) if layers else "") + \
                (" and instances" if layers and moved else "instances" if moved else "")
            if name in args.may_differ:
                print("eco_unchanged: cell %s differs, as it may, on %s" % (name, what))
            else:
                failures.append("cell %s differs on %s" % (name, what))
        print("eco_unchanged: %d cells of %s compared" % (compared, args.gds[1]))

    for failure in failures:
        print("eco_unchanged: FAIL %s" % failure)
    print("eco_unchanged: %s, %d failed" % ("FAIL" if failures else "pass", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

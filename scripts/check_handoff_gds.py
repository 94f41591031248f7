#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# the kit's fakeram macros come with LEF and Liberty only, so their cells are empty in every GDS
EMPTY_ALLOWED = ("fakeram_",)
TOLERANCE_UM = 0.001


class GdsError(Exception):
    pass


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GdsError(f"{path} has {len(tops)} top cells: {[cell.name for cell in tops]}")
    return layout, tops[0]


# a cell's own shapes and placements; repeated identical shapes count once
def contents(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    placements = sorted((instance.cell.name, str(instance.dcplx_trans), instance.size())
                        for instance in cell.each_inst())
    return set(shapes), len(shapes) - len(set(shapes)), placements


# every cell of a partition's own GDS against the cell of that name in the merged one
def compare_hierarchy(merged_layout, own_layout, own_top):
    differing = []
    repeated = 0
    shapes = 0
    names = [own_top.name] + [own_layout.cell(index).name for index in own_top.each_child_cell()]
    seen = set()
    while names:
        name = names.pop()
        if name in seen:
            continue
        seen.add(name)
        own = own_layout.cell(name)
        merged = merged_layout.cell(name)
        if merged is None:
            differing.append(f"{name} is missing")
            continue
        own_shapes, _, own_placements = contents(own_layout, own)
        merged_shapes, merged_repeated, merged_placements = contents(merged_layout, merged)
        repeated += merged_repeated
        shapes += len(own_shapes)
        if own_shapes != merged_shapes:
            differing.append(f"{name} has {len(merged_shapes ^ own_shapes)} shapes that only one GDS holds")
        if own_placements != merged_placements:
            differing.append(f"{name} places other cells")
        names += [own_layout.cell(index).name for index in own.each_child_cell()]
    return differing, repeated, shapes, len(seen)


def read_placement(path):
    die = None
    blocks = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "block":
                blocks.append((fields[1], fields[2], [float(value) for value in fields[3:7]], fields[7]))
            else:
                raise GdsError(f"{path}: unread line {line.strip()}")
    if die is None:
        raise GdsError(f"{path} gives no die")
    return die, blocks


def close(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="hierarchy and outline of the merged GDS of dir_top")
    parser.add_argument("gds", help="the merged GDS of the top")
    parser.add_argument("--placement", required=True, help="die and block placement written from the top's database")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=GDS",
                        help="a partition's own GDS, which the merged one must hold unchanged")
    arguments = parser.parse_args()

    failures = []
    layout, top = read(arguments.gds)
    die, blocks = read_placement(arguments.placement)
    print(f"{arguments.gds}: top cell {top.name}, {layout.cells()} cells, database unit {layout.dbu} um")
    if top.name != "dir_top":
        failures.append(f"the top cell is {top.name}, not dir_top")

    # outline
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    print(f"outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"die in the database {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
    if not close(outline, die):
        failures.append(f"the GDS outline {outline} is not the database's die {die}")

    # hardened blocks where the database places them
    placed = {}
    for instance in top.each_inst():
        placed.setdefault(instance.cell.name, []).append(instance.dbbox())
    for name, master, expected, orientation in blocks:
        boxes = placed.get(master, [])
        match = [found for found in boxes
                 if close([found.left, found.bottom, found.right, found.top], expected)]
        if not match:
            failures.append(f"{name} ({master}, {orientation}) is not in the GDS at {expected}")
        else:
            print(f"{name:10} {master:12} at {expected[0]:.3f} {expected[1]:.3f} {orientation}")
    for master in sorted({block[1] for block in blocks}):
        count = len([block for block in blocks if block[1] == master])
        if len(placed.get(master, [])) != count:
            failures.append(f"the GDS places {master} {len(placed.get(master, []))} times, the database {count}")

    # partitions as their own GDS
    for item in arguments.partition:
        name, _, path = item.partition("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name} in the merged GDS")
            continue
        own_layout, own_top = read(path)
        if own_top.name != name:
            failures.append(f"{path} holds {own_top.name}, not {name}")
            continue
        differing, repeated, shapes, cells = compare_hierarchy(layout, own_layout, own_top)
        if differing:
            failures.append(f"{name} differs from {path} in {len(differing)} cells: {differing[:3]}")
        if not close([cell.dbbox().left, cell.dbbox().bottom, cell.dbbox().right, cell.dbbox().top],
                     [own_top.dbbox().left, own_top.dbbox().bottom, own_top.dbbox().right, own_top.dbbox().top]):
            failures.append(f"{name} spans {cell.dbbox()} in the merged GDS and {own_top.dbbox()} in {path}")
        print(f"{name}: {cells} cells with {shapes} distinct shapes, as in {path}")
        if repeated:
            print(f"note: the merged GDS repeats {repeated} shapes of these cells on top of themselves")

    # empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name)
    unexpected = [name for name in empty if not name.startswith(EMPTY_ALLOWED)]
    print(f"empty cells: {', '.join(empty) if empty else 'none'}")
    if unexpected:
        failures.append(f"{len(unexpected)} cells have no layout: {unexpected[:5]}")

    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"HANDOFF GDS FAIL: {len(failures)} errors")
        return 1
    print(f"HANDOFF GDS PASS: {top.name} with {len(blocks)} hardened blocks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GdsError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("HANDOFF GDS FAIL")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import CheckError, read_netlist, top_module

SLVT_LIMIT = 28.0
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# taps, fillers and decaps carry a Vt suffix but hold no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_level(module, modules, cache):
    if module.name in cache:
        return cache[module.name]
    own = Counter()
    whole = Counter()
    for cell, name, _ in module.instances:
        match = THRESHOLD.search(cell)
        if match:
            kind = "physical" if PHYSICAL.match(cell) else NAMES[match.group(1)]
            own[kind] += 1
            whole[kind] += 1
        elif cell in modules:
            whole.update(count_level(modules[cell], modules, cache)[1])
        else:
            own["macro"] += 1
            whole["macro"] += 1
    cache[module.name] = (own, whole)
    return own, whole


def share(counts):
    cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    if cells == 0:
        raise CheckError("no standard cell with a Vt suffix")
    return cells, 100.0 * counts["SLVT"] / cells


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells, per level and over the block")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then the partitions' netlists")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    modules = {}
    order = []
    for index, path in enumerate(arguments.netlists):
        found = read_netlist(path)
        if index == 0:
            top = top_module(found, path).name
        for name, module in found.items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
            order.append(name)
    cache = {}
    rows = [(name, *count_level(modules[name], modules, cache)) for name in order]

    failures = []
    print(f"{'level':20} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7} {'physical':>9} {'macros':>7}")
    for name, own, _ in rows:
        cells, percent = share(own)
        print(f"{name:20} {cells:7d} {own['LVT']:7d} {own['RVT']:7d} {own['SLVT']:7d} {percent:7.1f} "
              f"{own['physical']:9d} {own['macro']:7d}")
        if percent > arguments.limit:
            failures.append(f"{name}: SLVT {percent:.1f}% of {cells} cells, over {arguments.limit}%")
    whole = cache[top][1]
    cells, percent = share(whole)
    print(f"{'whole ' + top:20} {cells:7d} {whole['LVT']:7d} {whole['RVT']:7d} {whole['SLVT']:7d} {percent:7.1f} "
          f"{whole['physical']:9d} {whole['macro']:7d}")
    if percent > arguments.limit:
        failures.append(f"whole block: SLVT {percent:.1f}% of {cells} cells, over {arguments.limit}%")

    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print("VT SHARE FAIL")
        return 1
    print(f"VT SHARE PASS: SLVT {percent:.1f}% of {cells} cells over the block, limit {arguments.limit}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("VT SHARE FAIL")
        sys.exit(1)

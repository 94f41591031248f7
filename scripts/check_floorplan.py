#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets; exit 1 on any miss."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

STARTING_UTILIZATION = (52.0, 54.0)
KEEP_OUT_UM = {"dir_bank": 2.0, "dir_tracker": 2.0, "dir_top": 1.0}
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 250
CHAIN_COLUMN_UM = 10.0
CLOCK_PIN_SPREAD = 0.05
SCAN_ORDER = ["u_bank0", "u_bank1", "u_tracker", "core", "ring", "u_bank2", "u_bank3"]

# edge of every signal pin, first match wins
PIN_SIDES = {
    "dir_bank": [
        ("scan_*", "south"),
        ("*", "north"),
    ],
    "dir_tracker": [
        ("bank0_*", "west"),
        ("bank1_*", "west"),
        ("bank2_*", "east"),
        ("bank3_*", "east"),
        ("cxl_*", "south"),
        ("scan_*", "south"),
        ("*", "north"),
    ],
    "dir_top": [
        ("ha_*", "north"),
        ("core_*", "north"),
        ("cxl_*", "south"),
        ("ring_out_*", "east"),
        ("ring_*", "west"),
        ("scan_*", "any"),
        ("test_mode", "any"),
    ],
}
ROUTING_LAYERS = {
    "dir_bank": ("M2", "M5", {"M1", "M2", "M3", "M4", "M5"}),
    "dir_tracker": ("M2", "M5", {"M1", "M2", "M3", "M4", "M5"}),
    "dir_top": ("M2", "M7", {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}),
}
SETTINGS = [
    "RESULTS_DIR", "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
    "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_REGIONS", "PLACE_SITE",
]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def flow_settings(level, variant):
    command = [
        "make", "-s", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
        f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"FLOW_VARIANT={variant}",
    ] + [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"settings not printed: {' '.join(missing)}")
    return settings


def package_value(name):
    with open(os.path.join(ROOT, "rtl", "dir_pkg.sv")) as stream:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", stream.read())
    if not match:
        raise RuntimeError(f"{name} not found in rtl/dir_pkg.sv")
    return int(match.group(1))


def read_block(path):
    import odb

    if not os.path.exists(path):
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def check_utilization(report, block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(cell_area(block, inst) for inst in block.getInsts())
    percent = 100.0 * used / core_area
    low, high = STARTING_UTILIZATION
    report.item(low <= percent <= high, "starting utilization",
                f"{percent:.1f}% of {core_area:.0f} um2 at the floorplan after the scan swap "
                f"(target {low:.0f} to {high:.0f}%)")


def check_hub(report, floorplan, placed):
    region = floorplan.findRegion("hub")
    if region is None:
        report.item(False, "hub fence", "no region named hub")
        return
    boxes = [box_um(floorplan, box) for box in region.getBoundaries()]
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    members = [inst for inst in floorplan.getInsts() if inst.getGroup() is not None]
    used = sum(cell_area(floorplan, inst) for inst in members)
    percent = 100.0 * used / area
    low, high = STARTING_UTILIZATION
    report.item(low <= percent <= high, "hub utilization",
                f"{percent:.1f}% of {area:.0f} um2 for {len(members)} top cells after the scan swap "
                f"(target {low:.0f} to {high:.0f}%)")
    placed_region = placed.findRegion("hub")
    outside = []
    if placed_region is not None:
        fence = [box_um(placed, box) for box in placed_region.getBoundaries()]
        for inst in placed.getInsts():
            if inst.getGroup() is None:
                continue
            a0, b0, a1, b1 = box_um(placed, inst.getBBox())
            if not any(a0 >= f[0] - 1e-3 and b0 >= f[1] - 1e-3 and a1 <= f[2] + 1e-3 and b1 <= f[3] + 1e-3
                       for f in fence):
                outside.append(inst.getName())
    report.item(placed_region is not None and not outside, "top logic in the hub",
                f"{len(outside)} fenced cells outside it" + (f", first {outside[0]}" if outside else ""))


def check_keep_outs(report, block, settings, level):
    keep_out = KEEP_OUT_UM[level]
    halos = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    report.item(min(halos) >= keep_out, "keep-out setting",
                f"rows cut {halos[0]} x {halos[1]} um around macros (target {keep_out} um)")
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = box_um(block, macro.getBBox())
        x0, y0, x1, y1 = x0 - keep_out, y0 - keep_out, x1 + keep_out, y1 + keep_out
        for inst in block.getInsts():
            if is_macro(inst) or not inst.isPlaced():
                continue
            a0, b0, a1, b1 = box_um(block, inst.getBBox())
            if a0 < x1 - 1e-3 and a1 > x0 + 1e-3 and b0 < y1 - 1e-3 and b1 > y0 + 1e-3:
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    report.item(not intruders, "keep-outs",
                f"{len(intruders)} cells within {keep_out} um of {len(macros)} macros"
                + (f", first {intruders[0]}" if intruders else ""))


def side_of(block, box):
    die = box_um(block, block.getDieArea())
    x0, y0, x1, y1 = box
    distances = {
        "west": abs(x0 - die[0]), "east": abs(die[2] - x1),
        "south": abs(y0 - die[1]), "north": abs(die[3] - y1),
    }
    return min(distances, key=distances.get)


def pin_box(block, term):
    boxes = [box_um(block, box) for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_pins(report, block, level):
    rules = PIN_SIDES[level]
    wrong = []
    unplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        box = pin_box(block, term)
        if box is None:
            unplaced.append(name)
            continue
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            wrong.append(f"{name} has no rule")
        elif wanted != "any" and side_of(block, box) != wanted:
            wrong.append(f"{name} on {side_of(block, box)}, wanted {wanted}")
    report.item(not unplaced, "pins placed", f"{len(unplaced)} unplaced" +
                (f", first {unplaced[0]}" if unplaced else ""))
    report.item(not wrong, "pin sides", f"{len(wrong)} pins off their edge" +
                (f", first {wrong[0]}" if wrong else ""))

    clock = block.findBTerm("core_clk")
    box = pin_box(block, clock) if clock else None
    if box is None:
        report.item(False, "clock pin", "core_clk not placed")
        return
    die = box_um(block, block.getDieArea())
    middle = (die[0] + die[2]) / 2
    offset = abs((box[0] + box[2]) / 2 - middle) / (die[2] - die[0])
    report.item(side_of(block, box) == "north" and offset <= CLOCK_PIN_SPREAD, "clock pin",
                f"core_clk on the {side_of(block, box)} edge, {100 * offset:.1f}% of the width "
                f"from its middle (target north, within {100 * CLOCK_PIN_SPREAD:.0f}%)")


def pin_edge(inst):
    """Edge of a fakeram's pins, which the LEF puts on its left side."""
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(inst.getOrient(), "other")


def check_bank_macros(report, block):
    srams = sorted((inst for inst in block.getInsts() if is_macro(inst)),
                   key=lambda inst: inst.getBBox().xMin())
    core = box_um(block, block.getCoreArea())
    report.item(len(srams) == 4, "sram count", f"{len(srams)} fakeram_256x128 (target 4)")
    if len(srams) != 4:
        return
    south = all(abs(box_um(block, s.getBBox())[1] - core[1]) < 0.5 for s in srams)
    report.item(south, "srams on the south edge",
                ", ".join(f"{s.getName()} y={box_um(block, s.getBBox())[1]:.2f}" for s in srams))
    for west, east in ((srams[0], srams[1]), (srams[2], srams[3])):
        gap = box_um(block, east.getBBox())[0] - box_um(block, west.getBBox())[2]
        facing = pin_edge(west) == "east" and pin_edge(east) == "west"
        report.item(facing and gap > 2 * KEEP_OUT_UM["dir_bank"], "facing pair",
                    f"{west.getName()} {west.getOrient()} and {east.getName()} {east.getOrient()}, "
                    f"pins {pin_edge(west)} and {pin_edge(east)}, column {gap:.1f} um")
    fixed = all(s.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for s in srams)
    report.item(fixed, "srams fixed", ", ".join(s.getPlacementStatus() for s in srams))


def check_tracker_macros(report, block):
    srams = sorted((inst for inst in block.getInsts() if is_macro(inst)),
                   key=lambda inst: inst.getBBox().xMin())
    report.item(len(srams) == 2, "sram count", f"{len(srams)} fakeram_32x46 (target 2)")
    if len(srams) != 2:
        return
    west, east = srams
    facing = pin_edge(west) == "east" and pin_edge(east) == "west"
    gap = box_um(block, east.getBBox())[0] - box_um(block, west.getBBox())[2]
    report.item(facing and gap > 2 * KEEP_OUT_UM["dir_tracker"], "srams face the CAM",
                f"{west.getName()} {west.getOrient()} and {east.getName()} {east.getOrient()}, "
                f"{gap:.1f} um between their pin edges")


def check_top_floorplan(report, block):
    blocks = {inst.getName(): inst for inst in block.getInsts() if is_macro(inst)}
    names = ["u_bank0", "u_bank1", "u_tracker", "u_bank2", "u_bank3"]
    missing = [name for name in names if name not in blocks]
    report.item(not missing, "partitions", "missing " + " ".join(missing) if missing else "all five placed")
    if missing:
        return
    orients = {blocks[name].getOrient() for name in names if name.startswith("u_bank")}
    report.item(len(orients) == 1, "bank orientation", " ".join(sorted(orients)))
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    boxes = {name: box_um(block, blocks[name].getBBox()) for name in names}
    order = sorted(names, key=lambda name: boxes[name][0])
    report.item(order == ["u_bank0", "u_bank1", "u_tracker", "u_bank2", "u_bank3"], "strip order", " ".join(order))
    columns = [boxes["u_bank0"], boxes["u_bank1"], boxes["u_tracker"], boxes["u_bank2"], boxes["u_bank3"]]
    channels = [columns[i + 1][0] - columns[i][2] for i in range(4)]
    report.item(all(0 <= c <= CHANNEL_MAX_UM for c in channels), "channels",
                ", ".join(f"{c:.1f}" for c in channels) + f" um (target at most {CHANNEL_MAX_UM})")
    margins = [columns[0][0] - die[0], die[2] - columns[-1][2],
               min(b[1] for b in columns) - die[1], die[3] - max(b[3] for b in columns)]
    report.item(all(0 <= m <= CHANNEL_MAX_UM for m in margins), "end margins",
                "west {:.1f}, east {:.1f}, south {:.1f}, north {:.1f} um".format(*margins))
    tracker = boxes["u_tracker"]
    report.item(tracker[1] - core[1] < CHANNEL_MAX_UM, "tracker in the south of the hub",
                f"{tracker[1] - core[1]:.1f} um above the core's south edge")


def traced_forward(net, limit=64):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    reached = []
    frontier = [(net, 0)]
    seen = set()
    while frontier and limit > 0:
        limit -= 1
        current, inversions = frontier.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getBTerms():
            if term.getName().startswith("scan_out["):
                reached.append(("port", term.getName(), inversions))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                reached.append(("flop", inst, inversions))
            elif re.match(r"^(BUF|INV|HB)", master):
                outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
                step = 1 if master.startswith("INV") else 0
                for output in outputs:
                    frontier.append((output.getNet(), inversions + step))
    return reached


def clock_port(term):
    net = term.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        source = next((t for t in driver.getInst().getITerms()
                       if t.isInputSignal() and t.getMTerm().getName() in ("A", "CLK")), None)
        if source is None:
            return None
        net = source.getNet()
    return None


def check_chains(report, block, settings, level):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^DFFHQN", inst.getMaster().getName())]
    report.item(True, "scan flops", f"{len(flops)} SDFH, {len(plain)} plain DFFHQN left unswapped")
    ports = sorted((int(m.group(1)), term) for term in block.getBTerms()
                   for m in [re.match(r"^scan_in\[(\d+)\]$", term.getName())] if m)
    fields = settings["SCAN_REGIONS"].split()
    regions = [fields[i:i + 3] for i in range(0, len(fields), 3)]

    chains = []
    visited = set()
    problems = []
    for index, term in ports:
        net = term.getNet()
        loads = traced_forward(net) if net else []
        if not loads:
            continue
        members = []
        end = None
        current = loads
        while current:
            if len(current) != 1:
                problems.append(f"chain {index} forks or breaks after {len(members)} flops")
                break
            kind, target, _ = current[0]
            if kind == "port":
                end = target
                break
            if target.getName() in visited:
                problems.append(f"chain {index} revisits {target.getName()}")
                break
            visited.add(target.getName())
            members.append(target)
            current = traced_forward(target.findITerm("QN").getNet())
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        chains.append((index, members))

    unstitched = [name for name in flops if name not in visited]
    report.item(not unstitched, "every scan flop on a chain",
                f"{len(unstitched)} left out" + (f", first {unstitched[0]}" if unstitched else ""))
    report.item(not problems, "chains run scan_in to scan_out",
                f"{len(chains)} traced" + (f", {problems[0]}" if problems else ""))

    longest = max((len(members) for _, members in chains), default=0)
    report.item(longest <= CHAIN_MAX_FLOPS, "chain length",
                f"longest {longest} flops (target at most {CHAIN_MAX_FLOPS})")

    if level == "dir_top":
        owners = []
        for index, term in ports:
            blocks = []
            nets = [term.getNet()] if term.getNet() else []
            for _ in range(8):
                following = []
                for net in nets:
                    for load in net.getITerms():
                        inst = load.getInst()
                        if is_macro(inst):
                            blocks.append(inst.getName())
                        elif load.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                            following += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
                nets = following
            if blocks:
                owners.append(blocks[0])
            else:
                members = next((m for i, m in chains if i == index), [])
                clock = clock_port(members[0].findITerm("CLK")) if members else None
                owners.append({"core_clk": "core", "ring_clk": "ring"}.get(clock, "unknown"))
        ranks = [SCAN_ORDER.index(owner) if owner in SCAN_ORDER else -1 for owner in owners]
        ordered = -1 not in ranks and all(a <= b for a, b in zip(ranks, ranks[1:]))
        runs = []
        for owner in owners:
            if not runs or runs[-1][0] != owner:
                runs.append([owner, 0])
            runs[-1][1] += 1
        report.item(ordered, "scan slices in abutment order",
                    ", ".join(f"{owner} {count}" for owner, count in runs))

    for region, clock, parameter in regions:
        wanted = package_value(parameter)
        own = [(index, members) for index, members in chains
               if members and clock_port(members[0].findITerm("CLK")) == clock]
        flop_count = sum(len(members) for _, members in own)
        report.item(len(own) == wanted, f"{region} chains",
                    f"{len(own)} chains on {clock} for {flop_count} flops, {parameter} = {wanted}, "
                    f"flops / 240 rounded up = {math.ceil(flop_count / 240)}")
        mixed = [index for index, members in own
                 if any(clock_port(m.findITerm("CLK")) != clock for m in members)]
        report.item(not mixed, f"{region} chains keep one clock",
                    f"{len(mixed)} chains mix clocks")
        backwards = []
        column = CHAIN_COLUMN_UM * block.getDbUnitsPerMicron()
        for index, members in own:
            xs = [m.getLocation()[0] for m in members]
            if any(b < a - column for a, b in zip(xs, xs[1:])):
                backwards.append(index)
        # A chain starts at the lowest flop of its first snake column, which can lie up to a column's
        # width east of its westmost flop, so the order is read from the westmost flops.
        wests = [min(m.getLocation()[0] for m in members) for _, members in own]
        numbered = all(a <= b for a, b in zip(wests, wests[1:]))
        indices = [index for index, _ in own]
        report.item(not backwards and numbered, f"{region} chains west to east",
                    f"{len(backwards)} chains step back more than {CHAIN_COLUMN_UM:.0f} um, "
                    f"westmost flops {'in' if numbered else 'out of'} index order {indices[:1]}..{indices[-1:]}")


def check_layers(report, block, settings, level):
    low, high, supply = ROUTING_LAYERS[level]
    report.item(settings["MIN_ROUTING_LAYER"] == low and settings["MAX_ROUTING_LAYER"] == high,
                "routing layers", f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} "
                f"(target {low} to {high})")
    top_number = int(high[1:])
    high_pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if int(box.getTechLayer().getName()[1:]) > top_number:
                    high_pins.append(term.getName())
    report.item(not high_pins, "signal pins below the top layer",
                f"{len(high_pins)} above {high}" + (f", first {high_pins[0]}" if high_pins else ""))
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
    report.item(layers and layers <= supply, "supply layers",
                f"{' '.join(sorted(layers)) or 'none'} (allowed {' '.join(sorted(supply))})")
    if level != "dir_top":
        pins = {box.getTechLayer().getName() for net in ("VDD", "VSS")
                for term in [block.findBTerm(net)] if term
                for pin in term.getBPins() for box in pin.getBoxes()}
        report.item(pins == {"M5"}, "supply pins", f"{' '.join(sorted(pins)) or 'none'} (target M5 straps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("--variant", default="base")
    parser.add_argument("--stage", default="3_place", help="placed database to judge")
    arguments = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    report = Report()
    try:
        settings = flow_settings(arguments.level, arguments.variant)
        results = settings["RESULTS_DIR"]
        floorplan = read_block(os.path.join(results, "2_1_floorplan.odb"))
        placed = read_block(os.path.join(results, f"{arguments.stage}.odb"))
        print(f"{arguments.level}: {results}/{arguments.stage}.odb")
        if arguments.level != "dir_top":
            check_utilization(report, floorplan)
        else:
            check_hub(report, floorplan, placed)
        check_keep_outs(report, placed, settings, arguments.level)
        check_pins(report, placed, arguments.level)
        if arguments.level == "dir_bank":
            check_bank_macros(report, placed)
        elif arguments.level == "dir_tracker":
            check_tracker_macros(report, placed)
        else:
            check_top_floorplan(report, placed)
        check_chains(report, placed, settings, arguments.level)
        check_layers(report, placed, settings, arguments.level)
    except Exception as error:  # a check that cannot run fails
        report.item(False, "check could not run", f"{type(error).__name__}: {error}")

    print(f"{'FAIL' if report.failures else 'PASS'} {arguments.level}: {report.failures} targets missed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

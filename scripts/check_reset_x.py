#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import (ROOT, SRAM_MODELS, CheckError, Netlist, cell_kind, icarus, physical_models, read_cell_ports,
                      read_netlist, write_cell_models)

BENCH = ROOT / "tests" / "gates" / "reset_x_tb.sv"
PACKAGE = ROOT / "rtl" / "dir_pkg.sv"
LEVELS = ("dir_top", "dir_bank", "dir_tracker")
PARTITIONS = {"dir_bank": 4, "dir_tracker": 1}
OUTPUTS = "ha_req_ready, ha_rsp_valid, cxl_m2s_req_valid and ring_out_valid"

# every line of the simulation log must match one of these
LOG_LINES = {
    "error": re.compile(r"reset_x error: (\w+) is ([01xz]+) at (core|ring) cycle (\d+)$"),
    "released": re.compile(r"reset_x released at core cycle (\d+), ring cycle (\d+)$"),
    "checked": re.compile(r"reset_x checked core cycles (\d+) to (\d+), ring cycles to (\d+)$"),
    "ready": re.compile(r"reset_x ha_req_ready rose at core cycle (-?\d+)$"),
    "unknown": re.compile(r"reset_x unknown (\w+) in (\d+) (core|ring) cycles from (\d+) to (\d+), bits ([01xz]+)$"),
    "errors": re.compile(r"reset_x errors (\d+)$"),
    "end": re.compile(r"reset_x end$"),
    "finish": re.compile(r"\S+: \$finish called at \d+ \(\w+\)$"),
}


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))


def rtl_sources(arguments, models):
    design = json.loads(Path(arguments.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    for replacement in arguments.replace:
        names = module_names(replacement)
        if not names:
            raise CheckError(f"{replacement} defines no module")
        kept = [path for path in sources if not module_names(path) & names]
        if len(kept) == len(sources):
            raise CheckError(f"no RTL file defines {sorted(names)}")
        sources = kept + [Path(replacement)]
        print(f"{replacement} replaces {sorted(names)}")

    # only the clock gates are needed from the cell models
    return sources + SRAM_MODELS + [models[1]], None


# A sed script edits a copy of one level's netlist, and every changed line is shown.
def edit_netlist(level, path, script, build):
    edited = build / f"{level}_edited.v"
    with open(edited, "w") as stream:
        try:
            result = subprocess.run(["sed", "-f", script, path], stdout=stream, stderr=subprocess.PIPE, text=True)
        except FileNotFoundError:
            raise CheckError("sed is not installed")
    if result.returncode != 0:
        raise CheckError(f"sed -f {script} exited with {result.returncode}: {result.stderr.strip()}")
    before = Path(path).read_text().splitlines()
    after = edited.read_text().splitlines()
    if len(before) != len(after):
        raise CheckError(f"{script} changes the line count of {path}, only edits within a line are shown")
    changed = [(number, old, new) for number, (old, new) in enumerate(zip(before, after), start=1) if old != new]
    if not changed:
        raise CheckError(f"{script} changes nothing in {path}")
    print(f"{script} edits {len(changed)} lines of the {level} netlist {path}:")
    for number, old, new in changed:
        print(f"  {number}: {old.strip()}  ->  {new.strip()}")
    return edited


def netlist_sources(arguments, models, build):
    paths = dict(zip(LEVELS, (arguments.top, arguments.bank, arguments.tracker)))
    for item in arguments.edit:
        level, _, script = item.partition("=")
        if level not in paths or not script:
            raise CheckError(f"--edit {item}: LEVEL=SCRIPT expected, LEVEL one of {', '.join(LEVELS)}")
        paths[level] = edit_netlist(level, paths[level], script, build)

    netlists = {}
    for level, path in paths.items():
        modules = read_netlist(path)
        if level not in modules:
            raise CheckError(f"{path} does not define module {level}")
        netlists[level] = modules
    top = netlists["dir_top"]
    for partition, count in PARTITIONS.items():
        if partition in top:
            raise CheckError(f"the top netlist {paths['dir_top']} defines {partition} itself")
        used = sum(cell == partition for cell, _, _ in top["dir_top"].instances)
        if used != count:
            raise CheckError(f"the top netlist instantiates {partition} {used} times, {count} expected")
    for level, path in paths.items():
        print(f"{level}: {path}")

    cell_ports = read_cell_ports(models + SRAM_MODELS)
    physical = build / "models" / "physical.v"
    physical.write_text(physical_models(list(netlists.values()), {**cell_ports, **{name: {} for name in PARTITIONS}}))
    sources = models + [physical] + SRAM_MODELS + [Path(paths[level]) for level in ("dir_bank", "dir_tracker",
                                                                                    "dir_top")]
    return [PACKAGE] + sources, (netlists, cell_ports)


# each level's connectivity, with the partitions' pins as the top sees them
def trace_levels(netlists, cell_ports):
    ports = dict(cell_ports)
    for partition in PARTITIONS:
        inner = netlists[partition][partition]
        ports[partition] = {port: (direction, f"[{inner.widths[port][0]}:{inner.widths[port][1]}]"
                                   if port in inner.widths else None)
                            for port, direction in inner.ports.items()}
    return {level: Netlist(modules[level], ports) for level, modules in netlists.items()}


# the first cell behind an output bit that is not a buffer or inverter, into the partitions
def driver_path(bit, levels):
    netlist = levels["dir_top"]
    prefix = ""
    net = netlist.find(bit)
    steps = []
    for _ in range(200):
        driver = netlist.drivers.get(net)
        if driver is None:
            steps.append(f"{prefix}{net} (no cell drives it)")
            return steps
        instance, pin = driver
        cell, pins = netlist.instances[instance]
        if cell in PARTITIONS:
            steps.append(f"{prefix}{instance}/{pin}")
            prefix = f"{prefix}{instance}/"
            netlist = levels[cell]
            net = netlist.find(pin)
            continue
        steps.append(f"{prefix}{instance} ({cell}) {pin}")
        if cell_kind(cell) not in ("buffer", "inverter"):
            return steps
        net = pins["A"]
    raise CheckError(f"the driver of {bit} loops")


def read_log(output, log):
    found = {name: [] for name in LOG_LINES}
    unread = []
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        for name, pattern in LOG_LINES.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            unread.append(line)
    failures = [f"{log} holds a line that is not the bench's: {line}" for line in unread[:10]]
    if len(unread) > 10:
        failures.append(f"{len(unread) - 10} more such lines in {log}")
    for name in ("released", "checked", "ready", "errors", "end"):
        if len(found[name]) != 1:
            failures.append(f"{len(found[name])} '{name}' lines in {log}, one expected")
    return found, failures


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of dir_top in Icarus, on the netlists "
                                                 "of the top and its partitions or with --rtl on the RTL")
    parser.add_argument("top", nargs="?", help="dir_top netlist")
    parser.add_argument("bank", nargs="?", help="dir_bank netlist, instantiated four times by the top")
    parser.add_argument("tracker", nargs="?", help="dir_tracker netlist")
    parser.add_argument("--edit", action="append", default=[], metavar="LEVEL=SCRIPT",
                        help="a sed script applied to a copy of that level's netlist before the run")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of --design instead of netlists")
    parser.add_argument("--design", default=str(ROOT / "designs" / "dir_top.json"), help="design description")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="with --rtl, a file whose modules take the place of the RTL files that define them")
    parser.add_argument("--build", default="build/checks/reset_x", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulator step")
    arguments = parser.parse_args()

    netlists_given = [arguments.top, arguments.bank, arguments.tracker]
    if arguments.rtl:
        if any(netlists_given) or arguments.edit:
            parser.error("--rtl takes no netlists and no --edit")
    elif not all(netlists_given) or arguments.replace:
        parser.error("the top, bank and tracker netlists are needed, or --rtl")

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(build / "models")
    if arguments.rtl:
        sources, tracing = rtl_sources(arguments, models)
    else:
        sources, tracing = netlist_sources(arguments, models, build)
    # In functional use each scan_out bit carries the last flop of its chain, a data register that
    # may have no reset, so only the RTL, which drives scan_out low, has it checked.
    plusargs = ["+check_scan_out"] if arguments.rtl else []
    output = icarus(sources + [BENCH], "reset_x_tb", build, "reset_x", arguments.timeout, plusargs)

    # The RTL gives warnings of known kinds. A netlist gives none, and one there can be a port
    # of the wrong width or a pin that no cell model has.
    compile_log = (build / "reset_x.compile.log").read_text(errors="replace")
    warnings = [line for line in compile_log.splitlines() if "warning" in line or "sorry" in line]
    kinds = sorted({re.sub(r"^.*?: (warning|sorry): ", r"\1: ", re.sub(r"'[^']*'", "'...'", line))
                    for line in warnings})
    if warnings:
        print(f"icarus compiled with {len(warnings)} warnings of {len(kinds)} kinds:")
        for kind in kinds:
            print(f"  {kind}")

    log = build / "reset_x.log"
    found, log_failures = read_log(output, log)
    if warnings and not arguments.rtl:
        log_failures.append(f"icarus warned on the netlists, see {build / 'reset_x.compile.log'}")
    for line in output.splitlines():
        if line.startswith("reset_x") and not line.startswith("reset_x unknown"):
            print(line)

    levels = None
    failures = []
    errors = sum(int(groups[0]) for groups in found["errors"])
    counted = sum(int(groups[1]) for groups in found["unknown"])
    if counted != errors:
        failures.append(f"the unknown outputs add up to {counted} samples, the bench counted {errors}")
    for name, cycles, clock, first, last, bits in found["unknown"]:
        indices = [index for index, bit in enumerate(reversed(bits)) if bit != "0"]
        shown = "" if name != "scan_out" else f", bits {', '.join(str(index) for index in indices)}"
        failures.append(f"{name} unknown in {cycles} {clock} cycles from {first} to {last}{shown}")
        if tracing:
            levels = levels or trace_levels(*tracing)
            bits = [f"{name}[{index}]" for index in indices] if name == "scan_out" else [name]
            for bit in bits:
                print(f"{bit} <- " + " <- ".join(driver_path(bit, levels)))
    if any(int(groups[0]) < 0 for groups in found["ready"]):
        failures.append("ha_req_ready never rose after reset")
    failures += log_failures
    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"RESET X FAIL: {len(failures)} errors")
        return 1
    print(f"RESET X PASS: {OUTPUTS} known through and after reset"
          + (", and scan_out, on the RTL" if arguments.rtl else " on the netlists"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("RESET X FAIL")
        sys.exit(1)

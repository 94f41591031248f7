#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import (ROOT, SRAM_MODELS, CheckError, icarus, physical_models, read_cell_ports,
                      read_netlist, write_cell_models)

CYCLE_LIMIT = 30000
SRAMS = 18
BENCH = ROOT / "tests" / "gates" / "mbist_netlist_tb.sv"


def sram_names(bank, tracker):
    bank_macros = sorted((int(m.group(1)), name) for cell, name, _ in bank.instances
                         if cell.startswith("fakeram_") for m in [re.search(r"g_sram\[(\d+)\]", name)] if m)
    tracker_macros = {("payload" if "payload" in name else "evict" if "evict" in name else name): name
                      for cell, name, _ in tracker.instances if cell.startswith("fakeram_")}
    if [index for index, _ in bank_macros] != [0, 1, 2, 3]:
        raise CheckError(f"dir_bank holds SRAMs {[name for _, name in bank_macros]}, four expected")
    if set(tracker_macros) != {"payload", "evict"}:
        raise CheckError(f"dir_tracker holds SRAMs {sorted(tracker_macros.values())}")
    names = [f"u_bank{b}/{name}" for b in range(4) for _, name in bank_macros]
    names += [f"u_tracker/{tracker_macros['payload']}", f"u_tracker/{tracker_macros['evict']}"]
    return names


def main():
    parser = argparse.ArgumentParser(description="March C- over the ring on the scan-inserted netlists")
    parser.add_argument("top", help="dir_top netlist")
    parser.add_argument("bank", help="dir_bank netlist")
    parser.add_argument("tracker", help="dir_tracker netlist")
    parser.add_argument("--sram-model", action="append", default=[], metavar="FILE",
                        help="an SRAM model that takes the place of the project's model of the same name")
    parser.add_argument("--build", default="build/checks/mbist", help="work folder")
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for each simulator step")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(build / "models")
    cell_ports = read_cell_ports(models + SRAM_MODELS)
    netlists = [read_netlist(path) for path in (arguments.top, arguments.bank, arguments.tracker)]
    for modules, name in zip(netlists, ("dir_top", "dir_bank", "dir_tracker")):
        if name not in modules:
            raise CheckError(f"the {name} netlist does not define module {name}")
    names = sram_names(netlists[1]["dir_bank"], netlists[2]["dir_tracker"])
    physical = build / "models" / "physical.v"
    partitions = {"dir_bank", "dir_tracker"}
    physical.write_text(physical_models(netlists, {**cell_ports, **{name: {} for name in partitions}}))

    sram_models = list(SRAM_MODELS)
    for replacement in arguments.sram_model:
        defined = re.findall(r"^\s*module\s+(\w+)", Path(replacement).read_text(), flags=re.M)
        name = defined[0] if len(defined) == 1 else None
        if name not in [path.stem for path in sram_models]:
            raise CheckError(f"{replacement} is not the model of a project SRAM")
        sram_models = [path for path in sram_models if path.stem != name] + [Path(replacement)]
        print(f"{replacement} replaces sim/{name}.sv")

    sources = models + [physical] + sram_models + [Path(arguments.bank), Path(arguments.tracker),
                                                   Path(arguments.top), BENCH]
    output = icarus(sources, "mbist_netlist_tb", build, "mbist", arguments.timeout)

    failures = [line for line in output.splitlines() if line.startswith("mbist error")]
    if "mbist end" not in output:
        failures.append(f"the simulation did not finish, see {build / 'mbist.log'}")
    results = {}
    for match in re.finditer(r"mbist sram (\d+) done ([01xz]) pass ([01xz])", output):
        results[int(match.group(1))] = (match.group(2), match.group(3))
    cycles = re.search(r"mbist cycles (\d+) register (\d+)", output)
    ready = re.search(r"mbist ready after reset at core cycle (\d+)", output)
    status = re.search(r"mbist status ([0-9a-fx]+) after (\d+) polls", output)
    after = re.search(r"mbist ready after run ([01xz])", output)

    if ready:
        print(f"ha_req_ready rose {ready.group(1)} core cycles after reset")
    if results:
        print(f"{'bit':>3}  {'instance':44} done pass")
        for index in range(SRAMS):
            done, passed = results.get(index, ("-", "-"))
            print(f"{index:3d}  {names[index]:44} {done:4} {passed}")
            if (done, passed) != ("1", "1"):
                failures.append(f"SRAM {index} ({names[index]}) done {done} pass {passed}")
    elif not failures:
        failures.append("no SRAM result in the simulation log")
    if cycles:
        used, counted = int(cycles.group(1)), int(cycles.group(2))
        print(f"core cycles from the BIST_CONTROL write to the done status: {used}, BIST_CYCLES {counted}, "
              f"limit {CYCLE_LIMIT}")
        if used > CYCLE_LIMIT:
            failures.append(f"{used} core cycles, over {CYCLE_LIMIT}")
    elif not failures:
        failures.append("no cycle count in the simulation log")
    if status and ("x" in status.group(1) or int(status.group(1), 16) & 0x17 != 0x14):
        failures.append(f"BIST_STATUS {status.group(1)} does not show every SRAM passed")
    if after and after.group(1) != "1":
        failures.append(f"ha_req_ready is {after.group(1)} after the run")

    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"MBIST NETLIST FAIL: {len(failures)} errors")
        return 1
    print(f"MBIST NETLIST PASS: {SRAMS} SRAMs passed in {used} core cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("MBIST NETLIST FAIL")
        sys.exit(1)

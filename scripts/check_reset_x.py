#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import ROOT, SRAM_MODELS, CheckError, icarus, write_cell_models

BENCH = ROOT / "tests" / "gates" / "reset_x_tb.sv"


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the dir_top RTL in Icarus")
    parser.add_argument("--design", default=str(ROOT / "designs" / "dir_top.json"), help="design description")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a file whose modules take the place of the RTL files that define them")
    parser.add_argument("--build", default="build/checks/reset_x", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulator step")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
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
    models = write_cell_models(build / "models")
    sources = sources + SRAM_MODELS + [models[1], BENCH]
    output = icarus(sources, "reset_x_tb", build, "reset_x", arguments.timeout)
    compile_log = (build / "reset_x.compile.log").read_text(errors="replace")
    warnings = [line for line in compile_log.splitlines() if "warning" in line or "sorry" in line]
    if warnings:
        kinds = sorted({re.sub(r"^.*?: (warning|sorry): ", r"\1: ", re.sub(r"'[^']*'", "'...'", line))
                        for line in warnings})
        print(f"icarus compiled with {len(warnings)} warnings of {len(kinds)} kinds:")
        for kind in kinds:
            print(f"  {kind}")

    for line in output.splitlines():
        if line.startswith("reset_x"):
            print(line)
    errors = re.search(r"reset_x errors (\d+)", output)
    if "reset_x end" not in output or not errors:
        print(f"error: the simulation did not finish, see {build / 'reset_x.log'}")
        print("RESET X FAIL")
        return 1
    if int(errors.group(1)):
        print(f"RESET X FAIL: {errors.group(1)} unknown control outputs")
        return 1
    print("RESET X PASS: ha_req_ready, ha_rsp_valid, cxl_m2s_req_valid, ring_out_valid and scan_out known "
          "through and after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("RESET X FAIL")
        sys.exit(1)

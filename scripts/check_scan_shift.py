#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import (ROOT, SRAM_MODELS, CheckError, Netlist, cell_kind, icarus, physical_models,
                      read_cell_ports, read_netlist, top_module, write_cell_models)

CHAIN_LIMIT = 250
SETTLE_CYCLES = 48


def package_counts(package):
    text = Path(package).read_text()
    counts = {}
    for name in ("BANK_SCAN_CHAINS", "TRACKER_SCAN_CHAINS", "TOP_CORE_SCAN_CHAINS", "TOP_RING_SCAN_CHAINS"):
        match = re.search(rf"localparam int {name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CheckError(f"{name} not found in {package}")
        counts[name] = int(match.group(1))
    return counts


def expected_regions(top, chains, package):
    counts = package_counts(package)
    if top == "dir_top":
        regions = (["u_bank0"] * counts["BANK_SCAN_CHAINS"] + ["u_bank1"] * counts["BANK_SCAN_CHAINS"]
                   + ["u_tracker"] * counts["TRACKER_SCAN_CHAINS"]
                   + ["core_clk"] * counts["TOP_CORE_SCAN_CHAINS"] + ["ring_clk"] * counts["TOP_RING_SCAN_CHAINS"]
                   + ["u_bank2"] * counts["BANK_SCAN_CHAINS"] + ["u_bank3"] * counts["BANK_SCAN_CHAINS"])
    elif top == "dir_bank":
        regions = ["core_clk"] * counts["BANK_SCAN_CHAINS"]
    elif top == "dir_tracker":
        regions = ["core_clk"] * counts["TRACKER_SCAN_CHAINS"]
    else:
        raise CheckError(f"no chain order is known for {top}")
    if len(regions) != chains:
        raise CheckError(f"{top} has {chains} scan inputs, {package} gives {len(regions)} chains")
    return regions


class Level:
    def __init__(self, module, cell_ports, partitions):
        self.netlist = Netlist(module, cell_ports)
        self.partitions = partitions
        self.port_nets = {}
        for name in module.order:
            for bit in module.bits(name):
                self.port_nets.setdefault(self.netlist.find(bit), []).append((module.ports[name], bit))
        self.chain_cache = {}
        self.clock_cache = {}

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def destinations(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, bit in self.port_nets.get(net, []):
                if direction == "output" and bit.startswith("scan_out"):
                    found.append(("port", bit, parity))
            for instance, pin in self.netlist.loads.get(net, []):
                cell, pins = self.netlist.instances[instance]
                kind = cell_kind(cell)
                if kind == "scan flop" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], parity ^ (kind == "inverter")))
                elif cell in self.partitions and pin.startswith("scan_in"):
                    found.append(("partition", instance, pin, parity))
        return found

    def chain(self, start):
        if start in self.chain_cache:
            return self.chain_cache[start]
        net = self.netlist.find(start)
        flops = []
        parity = 0
        while True:
            found = self.destinations(net)
            if len(found) != 1:
                names = ", ".join(str(item[1]) + (f"/{item[2]}" if item[0] == "partition" else "") for item in found)
                where = flops[-1] if flops else start
                raise CheckError(f"chain from {start} forks or stops after {where}: {len(found)} scan loads ({names})")
            item = found[0]
            if item[0] == "port":
                parity ^= item[2]
                result = (flops, parity, item[1])
                break
            if item[0] == "flop":
                flops.append(item[1])
                parity ^= item[2] ^ 1
                net = self.pins(item[1]).get("QN")
                if net is None:
                    raise CheckError(f"scan flop {item[1]} has no QN connection")
            else:
                _, instance, pin, inner_parity = item
                cell = self.netlist.instances[instance][0]
                inner_flops, inner_chain_parity, end = self.partitions[cell].chain(pin)
                flops += [f"{instance}/{flop}" for flop in inner_flops]
                parity ^= inner_parity ^ inner_chain_parity
                net = self.pins(instance).get(end)
                if net is None:
                    raise CheckError(f"{instance}/{end} is not connected")
            if len(flops) > 100000:
                raise CheckError(f"chain from {start} loops")
        self.chain_cache[start] = result
        return result

    def clock_root(self, net):
        start = net
        for _ in range(1000):
            for direction, bit in self.port_nets.get(net, []):
                if direction == "input":
                    return bit
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            cell, pins = self.netlist.instances[instance]
            kind = cell_kind(cell)
            if kind in ("buffer", "inverter"):
                net = pins.get("A")
            elif kind == "clock gate":
                net = pins.get("CLK")
            else:
                return None
        raise CheckError(f"clock net {start} loops")

    def flop_clock(self, flop):
        if flop in self.clock_cache:
            return self.clock_cache[flop]
        if "/" in flop:
            instance, inner = flop.split("/", 1)
            cell = self.netlist.instances[instance][0]
            inner_root = self.partitions[cell].flop_clock(inner)
            net = self.pins(instance).get(inner_root) if inner_root else None
            root = self.clock_root(net) if net else None
        else:
            net = self.pins(flop).get("CLK")
            root = self.clock_root(net) if net else None
        self.clock_cache[flop] = root
        return root

    def scan_flops(self, prefix=""):
        flops = []
        for instance, (cell, _) in self.netlist.instances.items():
            if cell_kind(cell) == "scan flop":
                flops.append(prefix + instance)
            elif cell in self.partitions:
                flops += self.partitions[cell].scan_flops(f"{prefix}{instance}/")
        return flops


def region_of(chain_flops, clocks):
    instances = {flop.split("/", 1)[0] if "/" in flop else None for flop in chain_flops}
    if instances == {None}:
        return "/".join(sorted(str(clock) for clock in clocks))
    if len(instances) == 1:
        return instances.pop()
    return "mixed"


def write_bench(path, module, clocks, stimulus_files, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for name in module.order:
        direction = module.ports[name]
        span = module.widths.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            value = "1'b1" if name in ("scan_en", "test_mode", "core_rst_n", "ring_rst_n") else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    scan_span = module.widths["scan_in"]
    lines.append(f"  reg [{scan_span[0]}:{scan_span[1]}] stimulus [0:{max(cycles)}];")
    lines.append("  integer cycle;")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    for phase, (clock, stimulus) in enumerate(zip(clocks, stimulus_files)):
        lines += [f"    $readmemb(\"{stimulus}\", stimulus);",
                  f"    for (cycle = 0; cycle < {cycles[phase]}; cycle = cycle + 1) begin",
                  "      scan_in = stimulus[cycle];",
                  "      #4;",
                  f"      $display(\"shift {phase} %0d %b\", cycle, scan_out);",
                  f"      {clock} = 1'b1;",
                  "      #5;",
                  f"      {clock} = 1'b0;",
                  "      #1;",
                  "    end"]
    lines += ["    $display(\"shift end\");", "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("netlist", help="the level's netlist (final.v, or one written from the placed database)")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened partition that the level instantiates")
    parser.add_argument("--package", default=str(ROOT / "rtl" / "dir_pkg.sv"),
                        help="the package whose chain counts the netlist was stitched with")
    parser.add_argument("--build", default="build/checks/scan", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each simulator step")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(build / "models")
    cell_ports = read_cell_ports(models + SRAM_MODELS)

    # partitions first, so that the level sees their ports
    partition_sources = []
    partitions = {}
    netlists = []
    for item in arguments.partition:
        name, _, path = item.partition("=")
        modules = read_netlist(path)
        if name not in modules:
            raise CheckError(f"{path} does not define {name}")
        module = modules[name]
        cell_ports[name] = {port: (direction, f"[{module.widths[port][0]}:{module.widths[port][1]}]"
                                   if port in module.widths else None)
                            for port, direction in module.ports.items()}
        partitions[name] = Level(module, cell_ports, {})
        partition_sources.append(Path(path))
        netlists.append(modules)
    modules = read_netlist(arguments.netlist)
    netlists.append(modules)
    top = top_module(modules, arguments.netlist)
    level = Level(top, cell_ports, partitions)

    # chains by structure
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CheckError(f"{top.name} has no scan_in or scan_out port")
    scan_in = top.bits("scan_in")
    regions = expected_regions(top.name, len(scan_in), arguments.package)
    failures = []
    chains = []
    seen = {}
    for index, bit in enumerate(reversed(scan_in)):
        flops, parity, end = level.chain(bit)
        clocks = {level.flop_clock(flop) for flop in flops}
        region = region_of(flops, clocks)
        chains.append((index, flops, parity, clocks))
        length = len(flops)
        print(f"chain {index:3d}: {length:4d} flops, {'inverting' if parity else 'non-inverting'}, "
              f"clock {'/'.join(sorted(str(c) for c in clocks))}, region {region}")
        if end != f"scan_out[{index}]":
            failures.append(f"chain {index} enters at {bit} and leaves at {end}")
        if length == 0 or length > CHAIN_LIMIT:
            failures.append(f"chain {index} holds {length} flops, outside 1 to {CHAIN_LIMIT}")
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {index} mixes or loses clocks: {sorted(str(c) for c in clocks)}")
        if region != regions[index]:
            failures.append(f"chain {index} lies in {region}, the order gives {regions[index]}")
        for flop in flops:
            if flop in seen:
                failures.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
    unchained = sorted(set(level.scan_flops()) - set(seen))
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, first {unchained[:5]}")
    clock_sets = {}
    for index, flops, parity, clocks in chains:
        for clock in clocks:
            clock_sets.setdefault(clock, []).append(index)
    lengths = [len(chain[1]) for chain in chains]
    print(f"{top.name}: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    for clock, indices in sorted(clock_sets.items(), key=lambda item: str(item[0])):
        print(f"{clock}: chains {indices[0]} to {indices[-1]} ({len(indices)})")
    if len(clock_sets) > 1:
        shared = [i for i, _, _, clocks in chains if len(clocks) > 1]
        print("core_clk and ring_clk flops on separate chains: " + ("no" if shared else "yes"))

    # shift simulation, one clock at a time
    # Only one clock toggles in each phase, so a chain that held flops of the other clock could not pass.
    phase_clocks = sorted(str(clock) for clock in clock_sets if clock)
    width = len(scan_in)
    generator = random.Random(arguments.seed)
    stimulus_files = []
    patterns = []
    cycles = []
    for phase, clock in enumerate(phase_clocks):
        members = [chain for chain in chains if clock in {str(c) for c in chain[3]}]
        count = max(len(chain[1]) for chain in members) + SETTLE_CYCLES
        bits = [[0] * width for _ in range(count)]
        for index, *_ in members:
            for cycle in range(count):
                bits[cycle][index] = generator.getrandbits(1)
        stimulus = build / f"stimulus_{top.name}_{phase}.mem"
        stimulus.write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in bits))
        stimulus_files.append(stimulus.resolve())
        patterns.append((members, bits))
        cycles.append(count)
    bench = build / f"scan_shift_{top.name}.v"
    write_bench(bench, top, phase_clocks, stimulus_files, cycles)
    sources = models + [build / "models" / "physical.v"] + SRAM_MODELS + partition_sources + [Path(arguments.netlist), bench]
    (build / "models" / "physical.v").write_text(physical_models(netlists, cell_ports))
    output = icarus(sources, "scan_shift_bench", build, f"scan_shift_{top.name}", arguments.timeout)

    samples = {}
    for line in output.splitlines():
        match = re.match(r"shift (\d+) (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            samples[(int(match.group(1)), int(match.group(2)))] = match.group(3)[::-1]
    if "shift end" not in output:
        raise CheckError(f"the shift simulation did not finish, see {build}")
    for phase, (members, bits) in enumerate(patterns):
        for index, flops, parity, clocks in members:
            length = len(flops)
            errors = 0
            unknown = 0
            for cycle in range(length, cycles[phase]):
                value = samples.get((phase, cycle))
                if value is None:
                    raise CheckError(f"no scan_out sample for cycle {cycle} of phase {phase}")
                seen_bit = value[index]
                if seen_bit not in "01":
                    unknown += 1
                elif int(seen_bit) != bits[cycle - length][index] ^ parity:
                    errors += 1
            checked = cycles[phase] - length
            if errors or unknown:
                failures.append(f"chain {index}: {errors} wrong and {unknown} unknown bits of {checked} "
                                f"at scan_out after {length} {phase_clocks[phase]} cycles")
    print(f"shift simulation: {len(chains)} chains, {sum(cycles)} cycles, "
          f"{SETTLE_CYCLES} or more bits checked at each scan_out")

    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"SCAN SHIFT FAIL {top.name}: {len(failures)} errors")
        return 1
    print(f"SCAN SHIFT PASS {top.name}: {len(chains)} chains, longest {max(lengths)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)

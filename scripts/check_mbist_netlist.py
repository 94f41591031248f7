#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import (ROOT, SRAM_MODELS, CheckError, icarus, physical_models, read_cell_ports,
                      read_netlist, write_cell_models)

CYCLE_LIMIT = 30000
SRAMS = 18
BENCH = ROOT / "tests" / "gates" / "mbist_netlist_tb.sv"
REGISTERS = {0x08: "BIST_CONTROL", 0x09: "BIST_STATUS", 0x0A: "BIST_DONE", 0x0B: "BIST_PASS", 0x0C: "BIST_CYCLES"}
COMMANDS = {0: "read", 1: "write", 2: "response", 3: "reserved"}
STATES = {0: "idle", 1: "draining", 2: "running", 3: "clearing", 4: "done"}

# A second top watches the bench's ring ports and ha_req_ready and stamps each line with the bench's core cycle
# count and a ring cycle count of its own, so that the bench stays as it is.
MONITOR = """`timescale 1ns/1ps
module mbist_ring_monitor;
  int unsigned ring_cycles = 0;
  logic ready = 1'b0;
  logic released = 1'b0;
  always @(posedge mbist_log_top.bench.ring_clk) begin
    ring_cycles <= ring_cycles + 1;
    if (mbist_log_top.bench.ring_in_valid === 1'b1)
      $display("mbist monitor ring in %0d %0d %h", mbist_log_top.bench.core_cycles, ring_cycles,
               mbist_log_top.bench.ring_in_data);
    if (mbist_log_top.bench.ring_out_valid === 1'b1)
      $display("mbist monitor ring out %0d %0d %h", mbist_log_top.bench.core_cycles, ring_cycles,
               mbist_log_top.bench.ring_out_data);
  end
  always @(posedge mbist_log_top.bench.core_clk) begin
    if (mbist_log_top.bench.core_rst_n === 1'b1 && !released) begin
      released <= 1'b1;
      $display("mbist monitor reset released %0d %0d", mbist_log_top.bench.core_cycles, ring_cycles);
    end
    if (mbist_log_top.bench.ha_req_ready !== ready) begin
      ready <= mbist_log_top.bench.ha_req_ready;
      $display("mbist monitor ready %b %0d %0d", mbist_log_top.bench.ha_req_ready, mbist_log_top.bench.core_cycles,
               ring_cycles);
    end
  end
endmodule

module mbist_log_top;
  mbist_netlist_tb bench ();
  mbist_ring_monitor monitor ();
endmodule
"""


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
    parser.add_argument("--table", help="write the ring transactions and SRAM results as a reStructuredText table")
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

    monitor = build / "mbist_ring_monitor.sv"
    monitor.write_text(MONITOR)
    sources = models + [physical] + sram_models + [Path(arguments.bank), Path(arguments.tracker),
                                                   Path(arguments.top), BENCH, monitor]
    output = icarus(sources, "mbist_log_top", build, "mbist", arguments.timeout)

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

    transactions, events = ring_log(output, failures)
    for line in transaction_lines(transactions, events):
        print(line)

    if arguments.table:
        write_table(arguments, transactions, events, names, results, cycles, failures)
        print(f"table written to {arguments.table}")
    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"MBIST NETLIST FAIL: {len(failures)} errors")
        return 1
    print(f"MBIST NETLIST PASS: {SRAMS} SRAMs passed in {used} core cycles")
    return 0


def decode(value):
    number = int(value, 16)
    return {"hop": number >> 44 & 0xF, "command": number >> 42 & 0x3, "status": number >> 40 & 0x3,
            "address": number >> 32 & 0xFF, "data": number & 0xFFFFFFFF}


# requests and their responses in order, with the core and ring cycle of each
def ring_log(output, failures):
    transactions = []
    events = {}
    waiting = None
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("mbist monitor ring "):
            if len(fields) != 7 or any(c not in "0123456789abcdef" for c in fields[6]):
                failures.append(f"unread ring line: {line}")
                continue
            packet = decode(fields[6])
            stamp = (int(fields[4]), int(fields[5]))
            if fields[3] == "in":
                if waiting is not None:
                    failures.append(f"a request at core cycle {stamp[0]} before the response to the one before")
                waiting = {"request": packet, "sent": stamp}
                transactions.append(waiting)
            elif packet["command"] == 2 and waiting is not None and packet["address"] == waiting["request"]["address"]:
                waiting["response"] = packet
                waiting["answered"] = stamp
                waiting = None
        elif line.startswith("mbist monitor reset released "):
            events["released"] = (int(fields[4]), int(fields[5]))
        elif line.startswith("mbist monitor ready "):
            events.setdefault("ready", []).append((fields[3], int(fields[4]), int(fields[5])))
    if waiting is not None:
        failures.append("the last ring request has no response")
    if not transactions:
        failures.append("no ring transaction in the simulation log")
    if "released" not in events:
        failures.append("no reset release in the simulation log")
    return transactions, events


def describe(packet):
    name = REGISTERS.get(packet["address"], f"0x{packet['address']:02X}")
    return f"{COMMANDS[packet['command']]} {name} (0x{packet['address']:02X})"


def value_text(packet):
    text = f"0x{packet['data']:X}"
    if packet["address"] == 0x09:
        state = STATES.get(packet["data"] & 0x7, "unknown")
        text += f" ({state}{', every SRAM passed' if packet['data'] >> 4 & 1 else ''})"
    return text


# polls with the same answer share one row
def transaction_rows(transactions, events):
    core0, ring0 = events.get("released", (0, 0))
    rows = []
    for item in transactions:
        request = item["request"]
        response = item.get("response")
        answer = value_text(response) if response else "none"
        status = response["status"] if response else None
        key = (describe(request), request["data"] if request["command"] == 1 else None, answer, status)
        sent = (item["sent"][0] - core0, item["sent"][1] - ring0)
        answered = (item["answered"][0] - core0, item["answered"][1] - ring0) if response else None
        if rows and rows[-1]["key"] == key and request["address"] == 0x09:
            rows[-1]["count"] += 1
            rows[-1]["last"] = answered
            continue
        rows.append({"key": key, "count": 1, "sent": sent, "first": answered, "last": answered})
    return rows


def transaction_lines(transactions, events):
    lines = []
    for row in transaction_rows(transactions, events):
        action, data, answer, status = row["key"]
        written = f" 0x{data:X}" if data is not None else ""
        times = f"core {row['sent'][0]} ring {row['sent'][1]}"
        if row["last"]:
            times += f" to core {row['last'][0]} ring {row['last'][1]}"
        lines.append(f"{action}{written} x{row['count']}: {answer}, status {status}, {times}")
    return lines


def short_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_table(arguments, transactions, events, names, results, cycles, failures):
    core0, ring0 = events.get("released", (0, 0))
    rows = []
    for number, row in enumerate(transaction_rows(transactions, events), start=1):
        action, data, answer, status = row["key"]
        request = action + (f" with 0x{data:X}" if data is not None else "")
        if row["count"] > 1:
            request += f", {row['count']} times"
        answered = ".." if row["first"] is None else (
            f"{row['first'][0]} / {row['first'][1]}" if row["count"] == 1
            else f"{row['first'][0]} / {row['first'][1]} to {row['last'][0]} / {row['last'][1]}")
        rows.append([str(number), request, f"{row['sent'][0]} / {row['sent'][1]}", answered,
                     answer + ("" if status == 0 else f", status {status}")])
    ready = [f"{'rises' if value == '1' else 'falls'} at core cycle {core - core0}"
             for value, core, _ in events.get("ready", []) if core >= core0 and value in "01"]
    sram_rows = [[str(index), names[index]] + list(results.get(index, ("-", "-"))) for index in range(SRAMS)]
    verdict = "passed" if not failures else f"failed with {len(failures)} errors"
    text = ["This table is generated by ``scripts/check_mbist_netlist.py --table`` (``make handoff-tables``) from a "
            "simulation of the scan-inserted final netlists in Icarus Verilog with the SRAM models of ``sim/``, "
            "and must not be edited by hand. The netlists were "
            + ", ".join(f"``{Path(path).name}`` (sha256 {short_digest(path)}...)"
                        for path in (arguments.top, arguments.bank, arguments.tracker))
            + f". The check {verdict}.",
            "",
            "The bench releases both resets together and addresses the instance with hop count 0. Times are "
            "counted in rising edges of ``core_clk`` (1,176 ps) and of ``ring_clk`` (5 ns) from the first core "
            "edge with ``core_rst_n`` high, and a request is counted at the ring edge that samples it at "
            "``ring_in``. " + ("``ha_req_ready`` " + ", ".join(ready) if ready
                               else "``ha_req_ready`` did not change after the release") + ".",
            ""]
    text += simple_table(["step", "ring request", "sent (core / ring)", "answered (core / ring)", "response data"],
                         rows)
    if cycles:
        text += [f"From the response to the BIST_CONTROL write to the response that reads done, the run took "
                 f"{int(cycles.group(1)):,} core cycles against the specification's limit of {CYCLE_LIMIT:,}, and "
                 f"BIST_CYCLES read {int(cycles.group(2)):,}.", ""]
    text += ["Each SRAM's bit of BIST_DONE and BIST_PASS as read in the run:", ""]
    text += simple_table(["bit", "SRAM instance", "done", "pass"], sram_rows)
    Path(arguments.table).write_text("\n".join(text))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("MBIST NETLIST FAIL")
        sys.exit(1)

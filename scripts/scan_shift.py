#!/usr/bin/env python3
# Scan shift simulation

import argparse
import math
import os
import random
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from xstate_check import PROJECT, run, write_cell_models, write_macro_models  # noqa: E402

SHIFT_PERIOD_NS = 5.0
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*(?:\(.*?\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.cells = {}
        for statement in body.split(";"):
            text = statement.strip()
            if not text:
                continue
            port = PORT.match(text)
            if port:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
                for port_name in port.group(4).split(","):
                    self.ports[port_name.strip()] = (port.group(1), width)
                continue
            instance = INSTANCE.match(text)
            if instance and instance.group(1) not in KEYWORDS:
                cell = instance.group(1).lstrip("\\")
                self.cells[cell] = self.cells.get(cell, 0) + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            name = match.group(1).lstrip("\\")
            modules[name] = Module(name, match.group(2))
    return modules


def count_cells(modules, name, pattern, memo=None):
    """Count the cells that match pattern below a module, through its hierarchy."""
    memo = {} if memo is None else memo
    if name in memo:
        return memo[name]
    total = 0
    for cell, count in modules[name].cells.items():
        if cell in modules:
            total += count * count_cells(modules, cell, pattern, memo)
        elif re.match(pattern, cell):
            total += count
    memo[name] = total
    return total


def write_netlist_from_db(db, path, work):
    script = os.path.join(work, "write_" + os.path.basename(path) + ".tcl")
    with open(script, "w") as handle:
        handle.write("read_db {}\nwrite_verilog {}\n".format(db, path))
    code = run(["openroad", "-exit", "-no_init", "-threads", "1", script], path + ".log", 600, "scan")
    return code == 0 and os.path.isfile(path)


def break_chain(path, top, chain):
    """Tie one SI of the given chain to 0, about halfway along the part of the chain in the top module."""
    with open(path) as handle:
        text = handle.read()
    match = next(found for found in MODULE.finditer(text) if found.group(1).lstrip("\\") == top)
    statements = match.group(2).split(";")
    by_si = {}
    by_buffer = {}
    for index, statement in enumerate(statements):
        instance = INSTANCE.match(statement.strip())
        if not instance:
            continue
        pins = dict(PIN.findall(instance.group(3)))
        if instance.group(1).startswith("SDFH"):
            by_si.setdefault(pins.get("SI"), (index, pins.get("QN")))
        elif set(pins) == {"A", "Y"}:
            by_buffer.setdefault(pins["A"], pins["Y"])

    # Follow the chain from its scan input, through buffers and inverters
    path_flops = []
    net = "scan_in[{}]".format(chain)
    for _ in range(len(statements)):
        if net in by_si:
            path_flops.append(by_si[net][0])
            net = by_si[net][1]
        elif net in by_buffer:
            net = by_buffer[net]
        else:
            break
    if not path_flops:
        return None
    index = path_flops[len(path_flops) // 2]
    statements[index] = re.sub(r"\.SI\(\s*(.*?)\s*\)", ".SI(1'b0)", statements[index], count=1)
    with open(path, "w") as handle:
        handle.write(text[:match.start(2)] + ";".join(statements) + text[match.end(2):])
    return INSTANCE.match(statements[index].strip()).group(2)


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                chain = int(fields[0])
                lengths[chain] = lengths.get(chain, 0) + 1
    return lengths


def write_bench(path, module, chains, cycles):
    connections = []
    for name, (direction, width) in sorted(module.ports.items()):
        if name == "clk":
            connections.append(".clk(clk)")
        elif name in ("scan_en", "scan_mode", "rst_n"):
            connections.append(".{}(1'b1)".format(name))
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(".{}({}'d0)".format(name, width))
        else:
            connections.append(".{}()".format(name))
    text = """// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{msb}:0] scan_in = '0;
  wire [{msb}:0] scan_out;
  logic [{msb}:0] pattern [0:CYCLES-1];
  int out_file;

  {top} dut (
    {connections}
  );

  always #({half}) clk = ~clk;

  initial begin
    $readmemb("{work}/pattern.txt", pattern);
    out_file = $fopen("{work}/scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(out_file, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan: shift cycle %0d of %0d", cycle, CYCLES);
        $fflush();
      end
    end
    $fclose(out_file);
    $display("scan: shift done");
    $finish;
  end

endmodule
""".format(msb=chains - 1, top=module.name, connections=",\n    ".join(connections), half=SHIFT_PERIOD_NS / 2, cycles=cycles, work=os.path.dirname(path))
    with open(path, "w") as handle:
        handle.write(text)


def find_length(pattern, observed, chain, longest):
    """Return the shift delay at which the output repeats the input, inverted at every hop."""
    cycles = len(observed)
    sent = [row[-1 - chain] for row in pattern]
    seen = [row[-1 - chain] for row in observed]
    for length in range(1, longest + 1):
        flip = "1" if length % 2 else "0"
        matched = True
        for cycle in range(length, cycles):
            expected = "1" if sent[cycle - length] != flip else "0"
            if seen[cycle] != expected:
                matched = False
                break
        if matched:
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("designs", nargs="+", help="placed databases (.odb) or netlists (.v), the level under test first")
    parser.add_argument("--top", help="module under test (default: the block of the first design)")
    parser.add_argument("--report", action="append", default=[], help="chain report of the flow, checked against the shifted lengths")
    parser.add_argument("--cycles", type=int, help="shift cycles (default: the longest expected chain and 512 more)")
    parser.add_argument("--break-chain", type=int, help="tie one SI of this chain to 0 in the run-time copy, to see the check fail")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "checks", "scan"), help="run directory")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Write a netlist of each database
    netlists = []
    for index, design in enumerate(args.designs):
        if not os.path.isfile(design):
            print("SCAN FAIL: {} is missing".format(design))
            return 1
        path = os.path.join(work, "design{}.v".format(index))
        if design.endswith(".odb"):
            print("scan: writing the netlist of {}".format(design), flush=True)
            if not write_netlist_from_db(os.path.abspath(design), path, work):
                print("SCAN FAIL: openroad could not write the netlist of " + design)
                return 1
        else:
            shutil.copyfile(design, path)
        netlists.append(path)

    modules = read_netlists(netlists)
    if args.top:
        top = args.top
    else:
        first = read_netlists(netlists[:1])
        instantiated = {cell for module in first.values() for cell in module.cells}
        roots = [name for name in first if name not in instantiated]
        top = roots[0] if len(roots) == 1 else None
    if top not in modules:
        print("SCAN FAIL: top module not found (give --top)")
        return 1
    module = modules[top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        print("SCAN FAIL: {} has no scan_in or scan_out port".format(top))
        return 1
    chains = module.ports["scan_in"][1]
    if module.ports["scan_out"][1] != chains:
        print("SCAN FAIL: scan_in has {} bits and scan_out {}".format(chains, module.ports["scan_out"][1]))
        return 1
    scan_flops = count_cells(modules, top, r"SDFH")
    other_flops = count_cells(modules, top, r"(DFF|DHL|DLL)")
    print("scan: {} has {} chains, {} scan flops and {} other flops or latches".format(top, chains, scan_flops, other_flops))

    expected = {}
    for report in args.report:
        expected.update(read_report(report))
    longest = max(expected.values()) if expected else math.ceil(2 * scan_flops / chains)
    cycles = args.cycles or longest + 512
    print("scan: shifting {} cycles at {} ns".format(cycles, SHIFT_PERIOD_NS), flush=True)

    if args.break_chain is not None:
        broken = break_chain(netlists[0], top, args.break_chain)
        if broken is None:
            print("SCAN FAIL: no flop of chain {} found to break".format(args.break_chain))
            return 1
        print("scan: SI of {} tied to 0 in the run-time copy".format(broken))

    # Drive runs of random length, a different sequence into each chain. Runs
    # of up to 16 cycles keep the logic between the flops quieter than a
    # fresh random bit every cycle, so the simulation runs several times faster.
    generator = random.Random(1)
    columns = []
    for _ in range(chains):
        column = []
        value = "0"
        while len(column) < cycles:
            column.extend(value * generator.randint(1, 16))
            value = "1" if value == "0" else "0"
        columns.append(column[:cycles])
    pattern = ["".join(columns[chain][cycle] for chain in reversed(range(chains))) for cycle in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as handle:
        handle.write("\n".join(pattern) + "\n")

    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, module, chains, cycles)
    try:
        cells = write_cell_models(os.path.join(work, "asap7_cells.v"))
        macros = write_macro_models(work)
    except FileNotFoundError as error:
        print("SCAN FAIL: " + str(error))
        return 1
    image = os.path.join(work, "scan.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, cells] + macros + netlists
    if run(command, os.path.join(work, "compile.log"), args.timeout, "scan") != 0:
        print("SCAN FAIL: Icarus could not compile the bench, see " + os.path.join(work, "compile.log"))
        return 1
    sim_log = os.path.join(work, "sim.log")
    code = run(["vvp", "-n", image], sim_log, args.timeout, "scan", echo="scan:")
    out_path = os.path.join(work, "scan_out.txt")
    if code != 0 or not os.path.isfile(out_path):
        print("SCAN FAIL: simulation did not finish, see " + sim_log)
        return 1
    with open(out_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles:
        print("SCAN FAIL: {} output samples for {} cycles".format(len(observed), cycles))
        return 1

    # Find each chain's length from the delay of its output
    failures = 0
    lengths = {}
    for chain in range(chains):
        length = find_length(pattern, observed, chain, cycles - 256)
        if length is None:
            print("chain {:2d}  broken: scan_out[{}] never repeats scan_in[{}]".format(chain, chain, chain))
            failures += 1
            continue
        lengths[chain] = length
        note = ""
        if chain in expected and expected[chain] != length:
            note = "  FAIL, the chain report lists {}".format(expected[chain])
            failures += 1
        print("chain {:2d}  {:5d} flops{}".format(chain, length, note))
    missing = sorted(chain for chain in expected if chain >= chains)
    if missing:
        print("chains in the report but not on the ports: " + " ".join(map(str, missing)))
        failures += len(missing)
    if len(lengths) == chains and sum(lengths.values()) != scan_flops:
        print("the chains hold {} flops but the netlist has {} scan flops".format(sum(lengths.values()), scan_flops))
        failures += 1

    if failures:
        print("SCAN FAIL: {} of {} chains or counts wrong".format(failures, chains))
        return 1
    print("SCAN PASS: {} chains, {} scan flops, {} to {} a chain".format(chains, scan_flops, min(lengths.values()), max(lengths.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import threading

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLAVOURS = ("R", "L", "SL")
UNIT = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def run(command, log_path, timeout, label="xstate", echo=None):
    """Run a tool with its output in a log, print the lines that match echo, and return its exit code."""
    print(label + ": running " + command[0] + ", log in " + os.path.relpath(log_path, PROJECT), flush=True)
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    except FileNotFoundError:
        print(label + ": " + command[0] + " is not installed")
        return 127

    # Stop the tool when it runs past its time
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if echo and re.match(echo, line):
                print(line, end="", flush=True)
    code = process.wait()
    timer.cancel()
    if expired.is_set():
        print(label + ": " + command[0] + " ran past " + str(timeout) + " s")
        return 124
    return code


def write_cell_models(path):
    """Write the kit's cell models once for each threshold flavour.

    The kit ships RVT models only, and the other flavours have the same
    function, so each module is copied under the L and SL names. Every flop
    output gets 10 ps, so that a zero-delay clock tree cannot race the data
    of the next flop.
    """
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(stdcell, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(source) for source in sources):
        raise FileNotFoundError("cell models missing in " + stdcell)

    primitives = {}
    modules = {}
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in UNIT.finditer(text):
            table = primitives if match.group(1) == "primitive" else modules
            table.setdefault(match.group(2), match.group(0))

    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    for flavour in FLAVOURS:
        for body in modules.values():
            if "altos_dff" in body:
                body = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", body)
            lines.append(body.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_macro_models(work):
    """Copy the project's macro models without the bench's write probe.

    Icarus cannot compile the probe package (an associative array keyed by a
    logic vector) nor a package-scoped void function call, and the probe
    only records write times, so the copies leave it out.
    """
    paths = []
    for source in sorted(glob.glob(os.path.join(PROJECT, "sim", "fakeram_*.sv"))):
        path = os.path.join(work, os.path.basename(source))
        with open(source) as handle:
            kept = [line for line in handle if "psc_probe::" not in line]
        with open(path, "w") as handle:
            handle.writelines(kept)
        paths.append(path)
    if len(paths) < 2:
        raise FileNotFoundError("macro models missing in sim/")
    return paths


def synthesize_rtl(rtl_dir, work):
    """Map the RTL to generic gates, with the macros and clock gates as black boxes."""
    stub = os.path.join(work, "icg_blackbox.sv")
    with open(stub, "w") as handle:
        handle.write("module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\nendmodule\n")

    sources = []
    probe = os.path.join(PROJECT, "sim", "psc_probe_pkg.sv")
    if os.path.isfile(probe):
        sources.append(probe)
    sources.append(os.path.join(rtl_dir, "psc_pkg.sv"))
    sources.extend(path for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))) if not path.endswith("/psc_pkg.sv"))
    sources.extend(sorted(glob.glob(os.path.join(PROJECT, "sim", "fakeram_*.sv"))))
    sources.append(stub)

    netlist = os.path.join(work, "psc_top_generic.v")
    blackboxes = " ".join("--blackboxed-module " + name for name in ("fakeram_256x64", "fakeram_256x128", "ICGx1_ASAP7_75t_R"))
    script = "read_slang --keep-hierarchy --top psc_top {} {}; synth -top psc_top; write_verilog -noattr {}".format(blackboxes, " ".join(sources), netlist)
    if run(["yosys", "-p", script], os.path.join(work, "synth.log"), 1800, echo=r"[0-9]+\. Executing") != 0 or not os.path.isfile(netlist):
        return None
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Simulate psc_top from an unknown state through reset and check its control outputs.")
    parser.add_argument("netlists", nargs="*", help="gate-level netlists of the top and its partitions (default: synthesize the RTL)")
    parser.add_argument("--rtl-dir", default=os.path.join(PROJECT, "rtl"), help="RTL directory when no netlist is given")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "checks", "xstate"), help="run directory")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    try:
        cells = write_cell_models(os.path.join(work, "asap7_cells.v"))
        macros = write_macro_models(work)
    except FileNotFoundError as error:
        print("xstate: " + str(error))
        print("XSTATE FAIL: models missing")
        return 1

    # Build the netlist from the RTL unless one is given
    if args.netlists:
        netlists = [os.path.abspath(path) for path in args.netlists]
        missing = [path for path in netlists if not os.path.isfile(path)]
        if missing:
            print("XSTATE FAIL: netlist missing: " + " ".join(missing))
            return 1
        print("xstate: netlists " + " ".join(os.path.relpath(path, PROJECT) for path in netlists))
    else:
        print("xstate: synthesizing " + os.path.relpath(os.path.abspath(args.rtl_dir), PROJECT) + " to generic gates")
        netlist = synthesize_rtl(os.path.abspath(args.rtl_dir), work)
        if netlist is None:
            print("XSTATE FAIL: synthesis failed, see " + os.path.join(work, "synth.log"))
            return 1
        netlists = [netlist]

    # Compile and run the bench
    bench = os.path.join(PROJECT, "tests", "xstate", "psc_xstate_tb.sv")
    image = os.path.join(work, "xstate.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "psc_xstate_tb", "-o", image, bench, cells] + macros + netlists
    if run(compile_command, os.path.join(work, "compile.log"), args.timeout) != 0:
        print("XSTATE FAIL: Icarus could not compile the bench, see " + os.path.join(work, "compile.log"))
        return 1

    sim_log = os.path.join(work, "sim.log")
    code = run(["vvp", "-n", image], sim_log, args.timeout, echo=r"xstate:|XSTATE|\s*[0-9.]+ ns  ")
    with open(sim_log) as handle:
        output = handle.read()
    if code != 0 or "XSTATE PASS" not in output:
        if "XSTATE FAIL" not in output:
            print("XSTATE FAIL: simulation ended without a verdict (exit code {})".format(code))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

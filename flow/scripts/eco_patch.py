#!/usr/bin/env python3
# Functional ECO patch

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        base, _, rest = text[1:].partition(" ")
        return base + rest.strip()
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, names in PORT.findall(text):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[net_name(name)] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description="Take the fan-in cones of changed and new registers out of a netlist.")
    parser.add_argument("netlist", help="synthesized netlist of the new RTL")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--register", action="append", default=[], help="RTL name of a register whose next state changed")
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's cells and nets")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    released_ports, released = read_netlist(args.released)
    print(f"eco_patch: {len(cells)} cells in {args.netlist}, {len(released)} in {args.released}")

    # Find every net's driver and loads
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def is_register(name):
        master = cells[name][0]
        return bool(SEQUENTIAL.match(master)) and not master.startswith("ICG")

    # Take the new registers and the named changed ones
    new_registers = sorted(name for name in cells if is_register(name) and name not in released)
    changed = []
    for rtl_name in args.register:
        matches = sorted(name for name in cells if is_register(name) and re.sub(r"(\[\d+\])?\$.*$", "", name) == rtl_name)
        if not matches:
            sys.exit(f"eco_patch: ERROR {rtl_name} names no register of {args.netlist}")
        for name in matches:
            if name not in released:
                sys.exit(f"eco_patch: ERROR {name} is not in the released netlist")
        changed += matches
    registers = new_registers + changed
    if set(ports) != set(released_ports):
        sys.exit("eco_patch: ERROR the ports differ from the released netlist's")
    print(f"eco_patch: new registers {new_registers}, changed registers {changed}")

    # Walk back from each register's data pin to registers, macros, clock gates and ports
    cone = {}
    cuts = {}

    def reference(net):
        if net in ports and ports[net] == "input":
            cuts[net] = {"kind": "port", "name": net}
            return cuts[net]
        if net not in drivers:
            sys.exit(f"eco_patch: ERROR net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        if SEQUENTIAL.match(master) or master.startswith("fakeram"):
            if name not in released and name not in new_registers:
                sys.exit(f"eco_patch: ERROR the cone reads {name}, which the released netlist lacks")
            cuts[net] = {"kind": "pin", "inst": name, "pin": pin}
            return cuts[net]
        return {"kind": "net", "name": f"{args.prefix}_net{net.strip('_')}" if net.startswith("_") else
                f"{args.prefix}_net_{re.sub(r'[^A-Za-z0-9]+', '_', net)}"}

    def walk(net):
        ref = reference(net)
        if ref["kind"] != "net":
            return ref
        name, _ = drivers[net]
        master, pins = cells[name]

        # Skip synthesis's fanout buffers, since a patch net has few loads
        if master.startswith("BUF"):
            return walk(pins["A"])
        if name in cone:
            return ref
        cone[name] = None
        cone[name] = {"master": master, "pins": {pin: (ref if pin in OUTPUT_PINS else walk(pin_net))
                                                 for pin, pin_net in pins.items()}}
        return ref

    data = {name: walk(cells[name][1]["D"]) for name in registers}
    patched = []
    for name in registers:
        master, pins = cells[name]
        entry = {"name": name, "master": master, "new": name in new_registers, "pins": {"D": data[name]}}
        output = pins.get("QN") or pins.get("Q")
        if name in new_registers:
            clock = pins["CLK"]
            siblings = sorted(other for other, _ in loads.get(clock, [])
                              if other != name and other in released and is_register(other))
            if not siblings:
                sys.exit(f"eco_patch: ERROR no released register shares the clock {clock} of {name}")
            entry["pins"]["CLK"] = {"kind": "clock_of", "insts": siblings}
            outside = [load for load, _ in loads.get(output, []) if load not in cone and load not in registers]
            entry["pins"]["QN"] = {"kind": "net", "name": f"{args.prefix}_q_{re.sub(r'[^A-Za-z0-9]+', '_', name)}"}
            if outside:
                sys.exit(f"eco_patch: ERROR new register {name} feeds {outside[:5]} outside the patch")
        patched.append(entry)

    # New registers' outputs inside the cone are the patch's own nets
    for entry in patched:
        if entry["new"]:
            output = cells[entry["name"]][1].get("QN")
            for cell in cone.values():
                for pin, ref in cell["pins"].items():
                    if ref == cuts.get(output):
                        cell["pins"][pin] = entry["pins"]["QN"]
            cuts.pop(output, None)

    patch = {"prefix": args.prefix, "registers": patched,
             "cells": [{"name": f"{args.prefix}_{name.strip('_').replace('.', '_')}", "source": name, **cell}
                       for name, cell in sorted(cone.items())],
             "inputs": sorted(cuts.values(), key=lambda ref: json.dumps(ref, sort_keys=True))}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    masters = {}
    for cell in patch["cells"]:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco_patch: {len(patch['cells'])} cone cells, {len(patched)} registers, {len(patch['inputs'])} inputs")
    for master, count in sorted(masters.items()):
        print(f"eco_patch:   {count:3d} {master}")
    for ref in patch["inputs"]:
        print(f"eco_patch: input {ref}")
    print(f"eco_patch: wrote {args.out}")


if __name__ == "__main__":
    main()

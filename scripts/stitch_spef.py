#!/usr/bin/env python3
"""Stitch the top's SPEF and its partitions' SPEF into one flat SPEF"""

import argparse
import re
import sys

NAME_REF = re.compile(r"\*(\d+)")
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []
        self.caps = []
        self.resistors = []


class Spef:
    """Header, ports and nets of one file, with its name map expanded"""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = []
        names = {}
        section = "header"
        net = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = Net(self.expand(words[1], names), float(words[2]))
                    self.nets.append(net)
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net = None
                    section = "end"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key in UNITS:
                        self.units[key] = " ".join(words[1:])
                elif section == "names":
                    names[key[1:]] = words[1]
                elif section == "ports":
                    self.ports.append([self.expand(words[0], names)] + words[1:])
                elif section == "*CONN":
                    net.pins.append([key, self.expand(words[1], names)] + words[2:])
                elif section == "*CAP":
                    nodes = [self.expand(word, names) for word in words[1:-1]]
                    net.caps.append((nodes, words[-1]))
                elif section == "*RES":
                    nodes = [self.expand(word, names) for word in words[1:3]]
                    net.resistors.append((nodes, words[3]))
                else:
                    raise SystemExit(f"{path}: cannot read the line: {line.strip()}")
        if self.units.get("*DIVIDER", "/") != "/" or self.units.get("*DELIMITER", ":") != ":":
            raise SystemExit(f"{path}: only the divider / and the delimiter : are read")

    @staticmethod
    def expand(word, names):
        return NAME_REF.sub(lambda match: names.get(match.group(1), match.group(0)), word) if word.startswith("*") else word


def internal_id(node, net):
    """The number of an internal node of net, or None for a pin"""
    if node.startswith(net + ":"):
        suffix = node[len(net) + 1:]
        if suffix.isdigit():
            return int(suffix)
    return None


def stitch(top, placed):
    """Join each partition port net to the top net on the partition pin. The
    top's node on the pin becomes an internal node of the joined net."""
    instances = {instance for instance, _ in placed}
    nets = {net.name: net for net in top.nets}
    owner = {}
    next_id = {}
    junction = {}
    for net in top.nets:
        ids = [internal_id(node, net.name) for nodes, _ in net.caps + net.resistors for node in nodes]
        next_id[net.name] = max([number for number in ids if number is not None], default=0) + 1
        kept = []
        for pin in net.pins:
            instance, _, port = pin[1].rpartition(":")
            if pin[0] == "*I" and instance in instances:
                owner[(instance, port)] = net.name
                junction[pin[1]] = f"{net.name}:{next_id[net.name]}"
                next_id[net.name] += 1
            else:
                kept.append(pin)
        net.pins = kept
    for net in top.nets:
        net.caps = [([junction.get(node, node) for node in nodes], value) for nodes, value in net.caps]
        net.resistors = [([junction.get(node, node) for node in nodes], value) for nodes, value in net.resistors]

    extra = []
    for instance, spef in placed:
        ports = {port[0] for port in spef.ports}
        mapped = {}
        joined = {}
        shared = []
        for net in spef.nets:
            tops = {owner.get((instance, pin[1])) for pin in net.pins if pin[0] == "*P"}
            tops.discard(None)
            if len(tops) > 1:
                shared.append(net.name)
            elif tops:
                target = tops.pop()
                joined[net.name] = target
                for nodes, _ in net.caps + net.resistors:
                    for node in nodes:
                        if internal_id(node, net.name) is not None and node not in mapped:
                            mapped[node] = f"{target}:{next_id[target]}"
                            next_id[target] += 1
        for net in spef.nets:
            if net.name in joined:
                for pin in net.pins:
                    if pin[0] == "*P":
                        mapped[pin[1]] = junction[f"{instance}:{pin[1]}"]

        def rename(node):
            if node in mapped:
                return mapped[node]
            if node in ports:
                return f"{instance}:{node}"
            return f"{instance}/{node}"

        for net in spef.nets:
            pins = [[pin[0], rename(pin[1])] + pin[2:] for pin in net.pins if pin[0] != "*P"]
            caps = [([rename(node) for node in nodes], value) for nodes, value in net.caps]
            resistors = [([rename(node) for node in nodes], value) for nodes, value in net.resistors]
            if net.name in joined:
                target = nets[joined[net.name]]
                target.total += net.total
            else:
                target = Net(f"{instance}/{net.name}", net.total)
                extra.append(target)
                pins += [["*I", f"{instance}:{pin[1]}"] + pin[2:] for pin in net.pins if pin[0] == "*P"]
            target.pins += pins
            target.caps += caps
            target.resistors += resistors
        print(f"stitch: {instance} from {spef.path}, {len(joined)} nets joined to the top", flush=True)
        if shared:
            print(f"stitch: {instance} has {len(shared)} nets on several ports, left unjoined: {' '.join(shared[:5])}", flush=True)
    return top.nets + extra


def write(path, top, nets):
    with open(path, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in top.ports:
            out.write(" ".join(port) + "\n")
        for net in nets:
            out.write(f"\n*D_NET {net.name} {net.total:.6g}\n*CONN\n")
            for pin in net.pins:
                out.write(" ".join(pin) + "\n")
            if net.caps:
                out.write("*CAP\n")
                for index, (nodes, value) in enumerate(net.caps, 1):
                    out.write(f"{index} {' '.join(nodes)} {value}\n")
            if net.resistors:
                out.write("*RES\n")
                for index, (nodes, value) in enumerate(net.resistors, 1):
                    out.write(f"{index} {' '.join(nodes)} {value}\n")
            out.write("*END\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's SPEF")
    parser.add_argument("partitions", nargs="+", metavar="INSTANCE=SPEF", help="each partition instance and its SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    print(f"stitch: top from {args.top}, {len(top.nets)} nets", flush=True)
    files = {}
    placed = []
    for entry in args.partitions:
        instance, _, path = entry.partition("=")
        if not path:
            parser.error(f"{entry} is not INSTANCE=SPEF")
        if path not in files:
            files[path] = Spef(path)
        placed.append((instance, files[path]))
    for spef in files.values():
        if spef.units != top.units:
            raise SystemExit(f"{spef.path} has the units {spef.units}, the top {top.units}")

    # Each partition file is read once and renamed for every instance that uses it
    nets = stitch(top, placed)
    write(args.out, top, nets)
    print(f"stitch: wrote {args.out}, {len(nets)} nets", flush=True)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fan-in cones of changed registers in a synthesized netlist"""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def read_directions(lef_files):
    directions = {}
    macro = None
    pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def tokens(text):
    # escaped identifiers run to the next blank
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[().,;\[\]:]|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    outputs = set()
    instances = {}
    words = list(tokens(body))
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "wire"):
            names = []
            width = None
            index += 1
            if words[index] == "[":
                width = (int(words[index + 1]), int(words[index + 3]))
                index += 5
            while words[index] != ";":
                if words[index] != ",":
                    names.append(words[index])
                index += 1
            if word != "wire":
                target = inputs if word == "input" else outputs
                for name in names:
                    if width:
                        low, high = sorted(width)
                        target.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        target.add(name)
            index += 1
            continue
        if word == "assign":
            raise SystemExit("eco_cone: assign statements are not handled")
        master = word
        name = words[index + 1]
        if words[index + 2] != "(":
            raise SystemExit(f"eco_cone: cannot read the instance after {master}")
        index += 3
        pins = {}
        while words[index] != ")":
            if words[index] == "." and words[index + 3] == "{":
                # a bus pin takes a concatenation, most significant bit first
                pin = words[index + 1]
                index += 4
                bits = []
                while words[index] != "}":
                    if words[index] == "[":
                        bits[-1] = f"{bits[-1]}[{words[index + 1]}]"
                        index += 3
                        continue
                    if words[index] != ",":
                        bits.append(words[index])
                    index += 1
                for position, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{position}]"] = net
                index += 2
            elif words[index] == ".":
                pin = words[index + 1]
                net = words[index + 3]
                if net == ")":
                    index += 4
                    continue
                if words[index + 4] == "[":
                    net = f"{net}[{words[index + 5]}]"
                    index += 3
                pins[pin] = net
                index += 5
            else:
                index += 1
        instances[name] = (master, pins)
        index += 2
    return inputs, outputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="name patterns of the changed registers")
    parser.add_argument("--ports", nargs="+", required=True, help="name patterns of the inputs a cone may read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    print(f"eco: reading {args.netlist}")
    inputs, outputs, instances = read_netlist(args.netlist)

    # index the driver of each net
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"eco_cone: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(name, p) for p in args.registers))
    if not registers:
        raise SystemExit("eco_cone: no register matches the patterns")
    print(f"eco: {len(registers)} changed registers")

    # walk back from each register's data input
    cells = {}
    sources = {}
    ports = {}
    constants = set()
    pending = [instances[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"^\d+'b[01]$", net):
            constants.add(net)
            continue
        if net in inputs:
            if not any(fnmatch.fnmatchcase(net, p) for p in args.ports):
                raise SystemExit(f"eco_cone: a cone reads the input {net}, which is not among --ports")
            ports[net] = net
            continue
        if net not in drivers:
            raise SystemExit(f"eco_cone: net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = instances[driver]
        if SEQUENTIAL.match(master):
            sources[net] = (driver, pin)
            continue
        cells[driver] = (master, pins)
        for other_pin, other_net in pins.items():
            if directions[master].get(other_pin) == "INPUT":
                pending.append(other_net)
    if constants:
        raise SystemExit(f"eco_cone: constant nets {sorted(constants)} in a cone are not handled")

    # write the cone as one line per object
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cone.py from {args.netlist}\n")
        for name in registers:
            master, pins = instances[name]
            out.write("\t".join(["register", name, master] + [f"{p}={n}" for p, n in sorted(pins.items())]) + "\n")
        for name in sorted(cells):
            master, pins = cells[name]
            out.write("\t".join(["cell", name, master] + [f"{p}={n}" for p, n in sorted(pins.items())]) + "\n")
        for net in sorted(ports):
            out.write(f"port\t{net}\n")
        for net in sorted(sources):
            driver, pin = sources[net]
            out.write(f"source\t{net}\t{driver}\t{pin}\n")
    print(f"eco: cone of {len(cells)} gates, {len(ports)} port inputs and {len(sources)} register outputs, "
          f"written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())

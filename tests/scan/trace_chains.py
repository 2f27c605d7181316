#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced back from each scan_out bit, against the stitch report."""
import argparse
import re
import sys

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
net_pattern = re.compile(rf"({identifier})\s*(\[\d+\])?|(\d+'[bh][0-9a-fA-FxzXZ]+)")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def split_nets(expression):
    """Bits of a connection, most significant first, as net names."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for match in net_pattern.finditer(expression):
        if match.group(3):
            nets.append(match.group(3))
        else:
            nets.append(strip_escape(match.group(1)) + (match.group(2) or ""))
    return nets


def read_outputs(files):
    """Output pins of every cell model, by module name."""
    outputs = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule", text, flags=re.S):
            names = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            outputs[module] = set(names)
    return outputs


def read_netlist(path, outputs):
    """Drivers of each net, and the connections of each instance."""
    text = open(path).read()
    top = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not top:
        sys.exit(f"no module found in {path}")
    body = top.group(3)

    drivers = {}
    connections = {}
    ports = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind == "input":
                name = strip_escape(name)
                if high is None:
                    ports[name] = name
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = name
            continue
        assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assignment:
            targets = split_nets(assignment.group(1))
            sources = split_nets(assignment.group(2))
            if len(targets) != len(sources):
                sys.exit(f"unparsed assignment: {statement[:120]}")
            for target, source in zip(targets, sources):
                drivers.setdefault(target, []).append(("assign", source))
            continue
        instance = re.match(rf"({identifier})\s+({identifier})\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            sys.exit(f"unparsed statement: {statement[:120]}")
        master, name, pins = instance.groups()
        name = strip_escape(name)
        if master not in outputs:
            sys.exit(f"no model for {master} ({name})")
        pin_nets = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            pin_nets[pin] = split_nets(expression)
            if pin in outputs[master]:
                for net in pin_nets[pin]:
                    drivers.setdefault(net, []).append((master, name, pin))
        connections[name] = (master, pin_nets)

    for port in ports:
        drivers.setdefault(port, []).append(("port", port))
    return drivers, connections


def trace(output, drivers, connections):
    """Flops and inverting stages from a scan_in bit to a scan_out bit."""
    net = output
    flops = 0
    inverting = 0
    visited = set()
    while True:
        if net in visited:
            return None, flops, inverting, f"loop at {net}"
        visited.add(net)
        if "'" in net:
            return None, flops, inverting, f"tied to {net}"
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, flops, inverting, f"{net} has {len(found)} drivers"
        driver = found[0]
        if driver[0] == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                return None, flops, inverting, f"reaches input {net}"
            return int(match.group(1)), flops, inverting, ""
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, name, pin = driver
        pins = connections[name][1]
        if re.match(r"SDF[HL]", master) and pin == "QN":
            flops += 1
            inverting += 1
            source = "SI"
        elif re.match(r"(BUF|HB)", master):
            source = "A"
        elif re.match(r"INV", master):
            inverting += 1
            source = "A"
        else:
            return None, flops, inverting, f"{net} is driven by {master} {name}"
        if len(pins.get(source, [])) != 1:
            return None, flops, inverting, f"{name}.{source} is not connected"
        net = pins[source][0]


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) (\w+) (\d+) flops", line)
            if not match:
                sys.exit(f"unparsed line in {path}: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.models)
    drivers, connections = read_netlist(arguments.netlist, outputs)
    lengths = read_report(arguments.report)
    scan_flops = sum(1 for master, _ in connections.values() if re.match(r"SDF[HL]", master))

    # The bench expects the report's length. The polarity comes from the
    # trace, or from the length alone where the trace disagrees.
    plusargs = []
    on_chains = 0
    for chain in range(arguments.chains):
        start, flops, inverting, problem = trace(f"scan_out[{chain}]", drivers, connections)
        length = lengths.get(chain)
        if start is not None:
            on_chains += flops
        if start is None:
            verdict = f"broken after {flops} flops: {problem}"
        elif start != chain:
            verdict = f"starts at scan_in[{start}], {flops} flops"
        elif length is None:
            verdict = f"{flops} flops, not in the stitch report"
        elif flops != length:
            verdict = f"{flops} flops, the stitch report has {length}"
        else:
            verdict = ""
        traced = start == chain and flops == length
        if traced:
            print(f"chain {chain}: {flops} flops, {inverting} inverting stages")
        else:
            print(f"chain {chain}: trace disagrees, {verdict}")
        if length is not None:
            inverted = inverting % 2 if traced else length % 2
            plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
        plusargs.append(f"+traced{chain}={int(traced)}")
    print(f"{on_chains} of {scan_flops} scan flops traced on a chain")

    with open(arguments.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()

"""Cones that an RTL change alters, between two synthesized netlists.

Every net gets a structural signature: its driving gate's type and its
inputs' signatures, down to registers, macros, clock gates, ports and
constants, which are named. Buffers pass their input's signature. An endpoint
(an input of a register, macro or clock gate, or an output port) has changed
when its signature differs. The plan copies each changed endpoint's new cone
into the routed database, and reuses an old net wherever the old netlist
has one with the same signature and its driver is still in the database.
"""
import argparse
import glob
import gzip
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

FUNCTIONS = {}   # cell -> {output pin: Liberty function}


def truth_table(kind, pin, inputs):
    """Rows of input values (in the order of inputs) for which the output is 1."""
    text = FUNCTIONS[kind][pin]
    expression = text.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("+", " or ")
    code = compile(expression.strip(), kind, "eval")
    rows = []
    for value in range(1 << len(inputs)):
        bits = {name: bool(value >> index & 1) for index, name in enumerate(inputs)}
        if eval(code, {}, bits):
            rows.append("".join("1" if bits[name] else "0" for name in inputs))
    return rows

# pin directions from the kit's Liberty
def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*\"?(\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body):
                FUNCTIONS.setdefault(name, {})[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = bus.group(2)
            directions[name] = pins
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # name -> (type, {pin: net})
        self.driver = {}         # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for net in self.declared(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).add(net)
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                left, right = [part.strip() for part in words[1].split("=", 1)]
                self.alias[self.net(left)] = self.net(right)
            else:
                self.instance(statement, directions)
        for port in self.inputs:
            self.driver[port] = ("port", port)

    @staticmethod
    def statements(body):
        statement = []
        for line in body.split("\n"):
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement).strip().rstrip(";")
                statement = []

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].strip()
        return text

    def declared(self, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.+)", text.strip())
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), self.net(match.group(3))
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [self.net(text)]

    def instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        kind, name, connections = match.group(1), self.net(match.group(2)), match.group(3)
        if kind not in directions and not connections.strip():
            self.physical = getattr(self, "physical", 0) + 1
            return
        if kind not in directions:
            raise ValueError(f"{name}: no Liberty cell {kind}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2) is None:
                continue
            pins[pin.group(1)] = self.net(pin.group(2))
        self.cells[name] = (kind, pins)
        for pin, net in pins.items():
            direction = directions[kind].get(pin)
            if direction is None:
                raise ValueError(f"{name}: {kind} has no pin {pin}")
            if direction == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def rename_cell(self, old_name, new_name):
        kind, pins = self.cells.pop(old_name)
        self.cells[new_name] = (kind, pins)
        for net, (cell, pin) in list(self.driver.items()):
            if cell == old_name:
                self.driver[net] = (new_name, pin)
        for net in pins.values():
            self.loads[net] = [(new_name if cell == old_name else cell, pin) for cell, pin in self.loads[net]]

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def is_state(kind):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG|fakeram)", kind))


def is_buffer(kind):
    return bool(re.match(r"(BUF|HB)", kind))


class Signatures:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}

    def of(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"1'b[01x]", net):
            signature = "const " + net[-1]
        elif net not in self.netlist.driver:
            signature = "undriven " + net
        else:
            cell, pin = self.netlist.driver[net]
            if cell == "port":
                signature = "port " + pin
            else:
                kind, pins = self.netlist.cells[cell]
                if is_state(kind):
                    signature = f"state {cell} {pin}"
                elif kind.startswith("TIEHI"):
                    signature = "const 1"
                elif kind.startswith("TIELO"):
                    signature = "const 0"
                elif is_buffer(kind):
                    signature = self.of(pins["A"])
                else:
                    inputs = sorted((name, self.of(source)) for name, source in pins.items()
                                    if self.directions[kind][name] != "output")
                    text = kind + "(" + ",".join(f"{name}={value}" for name, value in inputs) + ")." + pin
                    signature = "gate " + hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = signature
        return signature

    def endpoints(self):
        points = {}
        for cell, (kind, pins) in self.netlist.cells.items():
            if not is_state(kind):
                continue
            for pin, net in pins.items():
                if self.directions[kind][pin] != "output":
                    points[f"{cell}/{pin}"] = self.of(net)
        for port in self.netlist.outputs:
            points[f"port/{port}"] = self.of(port)
        return points


def leaf_name(netlist, net):
    """The shared name of a cone's leaf net, or None for a gate's output."""
    net = netlist.resolve(net)
    if re.fullmatch(r"1'b[01x]", net):
        return "const_" + ("1" if net[-1] == "1" else "0")
    if net not in netlist.driver:
        return "undriven_" + net
    cell, pin = netlist.driver[net]
    if cell == "port":
        return "port:" + pin
    kind = netlist.cells[cell][0]
    if is_state(kind):
        return f"state:{cell}/{pin}"
    if kind.startswith("TIEHI"):
        return "const_1"
    if kind.startswith("TIELO"):
        return "const_0"
    return None


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_:/\[\]$.]", "_", text)


def write_blif(netlist, directions, points, leaves, path):
    """The combinational cones of the named endpoints, with every leaf an input."""
    lines = [".model cones", ".inputs " + " ".join(blif_name(leaf) for leaf in sorted(leaves)),
             ".outputs " + " ".join(blif_name("point:" + point) for point in sorted(points))]
    lines.append(".names const_0")
    lines.append(".names const_1\n1")
    written = set()

    def name(net):
        leaf = leaf_name(netlist, net)
        if leaf is not None:
            return blif_name(leaf)
        net = netlist.resolve(net)
        cell, pin = netlist.driver[net]
        if (cell, pin) not in written:
            written.add((cell, pin))
            kind, pins = netlist.cells[cell]
            inputs = sorted(name for name in pins if directions[kind][name] != "output")
            sources = [name(pins[input_pin]) for input_pin in inputs]
            lines.append(".names " + " ".join(sources + [blif_name(f"gate:{cell}/{pin}")]))
            lines.extend(f"{row} 1" for row in truth_table(kind, pin, inputs))
        return blif_name(f"gate:{cell}/{pin}")

    for point, net in sorted(points.items()):
        lines.append(f".names {name(net)} {blif_name('point:' + point)}\n1 1")
    lines.append(".end")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def cone_leaves(netlist, directions, net, leaves, seen):
    leaf = leaf_name(netlist, net)
    if leaf is not None:
        leaves.add(leaf)
        return
    net = netlist.resolve(net)
    cell, pin = netlist.driver[net]
    if cell in seen:
        return
    seen.add(cell)
    kind, pins = netlist.cells[cell]
    for input_pin, input_net in pins.items():
        if directions[kind][input_pin] != "output":
            cone_leaves(netlist, directions, input_net, leaves, seen)


def endpoint_net(netlist, point):
    cell, pin = point.split("/", 1)
    return pin if cell == "port" else netlist.cells[cell][1][pin]


def equivalent_points(old, new, directions, points, work):
    """Endpoints among points whose old and new cones are equal, by ABC's cec.
    A failing output is taken out and the check runs again."""
    import subprocess
    remaining = set(points)
    differing = set()
    for _ in range(200):
        if not remaining:
            break
        leaves = set()
        for netlist in (old, new):
            seen = set()
            for point in remaining:
                cone_leaves(netlist, directions, endpoint_net(netlist, point), leaves, seen)
        leaves -= {"const_0", "const_1"}
        write_blif(old, directions, {point: endpoint_net(old, point) for point in remaining}, leaves, f"{work}/old.blif")
        write_blif(new, directions, {point: endpoint_net(new, point) for point in remaining}, leaves, f"{work}/new.blif")
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 -C 1000000 {work}/old.blif {work}/new.blif"],
                                capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        if "Networks are equivalent" in output:
            return remaining, differing
        match = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", output)
        names = set(match.group(1).split()) if match else set()
        failing = [point for point in remaining if blif_name("point:" + point) in names]
        if not failing:
            raise SystemExit("cec gave no verdict:\n" + output[-2000:])
        remaining.difference_update(failing)
        differing.update(failing)
    raise SystemExit("cec did not settle the endpoints")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--database", required=True, help="the routed database's netlist")
    parser.add_argument("--clocks", required=True, help="each register's clock net in the patched synthesis")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--work", required=True, help="folder for the equivalence check's files")
    args = parser.parse_args()

    directions = read_directions(sorted(glob.glob(f"{args.kit}/*.lib")))
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    # Registers that synthesis left unnamed are numbered in the order of the
    # design, so they pair up in that order. The pairing is proved with the
    # other endpoints: a wrong pair would show as a changed cone and stop
    # the run below.
    def unnamed(netlist):
        return sorted((cell for cell, (kind, _) in netlist.cells.items()
                       if is_state(kind) and re.fullmatch(r"_\d+_", cell)), key=lambda cell: int(cell[1:-1]))
    old_unnamed, new_unnamed = unnamed(old), unnamed(new)
    if len(old_unnamed) != len(new_unnamed):
        raise SystemExit(f"unnamed registers: {len(old_unnamed)} before, {len(new_unnamed)} after")
    database_name = {}
    for index, (before, after) in enumerate(zip(old_unnamed, new_unnamed)):
        old.rename_cell(before, f"unnamed_register_{index}")
        new.rename_cell(after, f"unnamed_register_{index}")
        database_name[f"unnamed_register_{index}"] = before

    old_signatures = Signatures(old, directions)
    new_signatures = Signatures(new, directions)
    old_points = old_signatures.endpoints()
    new_points = new_signatures.endpoints()
    database = set(Netlist(args.database, directions).cells) | set(database_name)

    removed_points = sorted(set(old_points) - set(new_points))
    added_points = sorted(set(new_points) - set(old_points))
    structural = sorted(point for point in set(old_points) & set(new_points)
                        if old_points[point] != new_points[point])
    same, differing = equivalent_points(old, new, directions, structural, args.work)
    changed_points = sorted(differing)
    for cell in database_name:
        if f"{cell}/D" in differing:
            raise SystemExit(f"unnamed register {cell} pairs with one whose input differs")
    new_states = sorted(cell for cell, (kind, _) in new.cells.items() if is_state(kind) and cell not in old.cells)
    lost_states = sorted(cell for cell, (kind, _) in old.cells.items() if is_state(kind) and cell not in new.cells)
    if lost_states:
        raise SystemExit(f"registers or macros lost by the change: {lost_states[:10]}")

    # an old net for each signature whose driver the database still holds
    reusable = {}
    for net in old.driver:
        cell, pin = old.driver[net]
        signature = old_signatures.of(net)
        if cell == "port":
            reusable.setdefault(signature, ("port", net, ""))
            continue
        kind = old.cells[cell][0]
        if is_buffer(kind) or cell not in database:
            continue
        reusable.setdefault(signature, ("old", cell, pin))

    plan = []
    copied = {}
    created_nets = {}
    counter = [0]

    def source(net):
        """Where the database finds the value of the new netlist's net."""
        net = new.resolve(net)
        signature = new_signatures.of(net)
        if signature.startswith("const"):
            found = reusable.get(signature)
            if found is None:
                raise SystemExit(f"no tie cell for {signature} in the database")
            return found
        if net in new.driver:
            cell, pin = new.driver[net]
            if cell != "port":
                kind, pins = new.cells[cell]
                if is_state(kind):
                    if cell in new_states:
                        return ("flop", cell, pin)
                    if cell not in database:
                        raise SystemExit(f"{cell} is not in the database")
                    return ("old", cell, pin)
                if is_buffer(kind):
                    return source(pins["A"])
        if signature in reusable:
            return reusable[signature]
        cell, pin = new.driver[net]
        if cell == "port":
            raise SystemExit(f"input port {pin} not found in the old netlist")
        if cell not in copied:
            counter[0] += 1
            name = f"{args.prefix}_{counter[0]}"
            copied[cell] = name
            kind, pins = new.cells[cell]
            connections = []
            for input_pin, input_net in sorted(pins.items()):
                if directions[kind][input_pin] == "output":
                    continue
                connections.append((input_pin, source(input_net)))
            plan.append(("cell", name, kind, cell))
            for input_pin, found in connections:
                plan.append(("pin", name, input_pin) + found)
        return ("new", copied[cell], pin)

    # new registers first, then every changed or added endpoint
    for cell in new_states:
        plan.append(("flop", cell, new.cells[cell][0]))
    endpoint_rows = []
    for point in changed_points + added_points:
        cell, pin = point.split("/", 1)
        if cell == "port":
            net = pin
        else:
            net = new.cells[cell][1][pin]
        endpoint_rows.append(("endpoint", cell, pin) + source(net))
    plan.extend(endpoint_rows)

    # old cells in the changed endpoints' old cones, candidates for removal
    candidates = set()
    def old_cone(net):
        net = old.resolve(net)
        if net not in old.driver:
            return
        cell, pin = old.driver[net]
        if cell == "port" or cell in candidates:
            return
        kind, pins = old.cells[cell]
        if is_state(kind) or kind.startswith("TIE"):
            return
        candidates.add(cell)
        for input_pin, input_net in pins.items():
            if directions[kind][input_pin] != "output":
                old_cone(input_net)
    for point in changed_points:
        cell, pin = point.split("/", 1)
        old_cone(pin if cell == "port" else old.cells[cell][1][pin])
    for cell in sorted(candidates):
        if cell in database:
            plan.append(("candidate", cell))

    with open(args.plan, "w") as file:
        file.write(f"# ECO plan written by flow/eco_cones.py from {args.old} and {args.new}\n")
        for row in plan:
            row = [database_name.get(item, item) for item in row]
            file.write(" ".join("{" + str(item) + "}" for item in row) + "\n")

    new_cone_cells = set()
    def new_cone(net):
        net = new.resolve(net)
        if net not in new.driver:
            return
        cell, pin = new.driver[net]
        if cell == "port" or cell in new_cone_cells:
            return
        kind, pins = new.cells[cell]
        if is_state(kind) or kind.startswith("TIE"):
            return
        new_cone_cells.add(cell)
        for input_pin, input_net in pins.items():
            if directions[kind][input_pin] != "output":
                new_cone(input_net)
    for point in changed_points + added_points:
        cell, pin = point.split("/", 1)
        new_cone(pin if cell == "port" else new.cells[cell][1][pin])

    with open(args.clocks, "w") as file:
        for cell, (kind, pins) in sorted(new.cells.items()):
            if kind.startswith(("DFF", "SDF")):
                file.write(f"{{{database_name.get(cell, cell)}}} {{{new.resolve(pins['CLK'])}}}\n")

    with open(args.report, "w") as file:
        file.write(f"endpoints old {len(old_points)} new {len(new_points)}\n")
        file.write(f"endpoints whose cones differ in structure {len(structural)}, "
                   f"proved equal by cec {len(same)}\n")
        file.write(f"changed endpoints {len(changed_points)}\n")
        for point in changed_points:
            file.write(f"  changed {point}\n")
        file.write(f"added endpoints {len(added_points)}\n")
        for point in added_points:
            file.write(f"  added {point}\n")
        file.write(f"removed endpoints {len(removed_points)}\n")
        for point in removed_points:
            file.write(f"  removed {point}\n")
        file.write(f"new registers {len(new_states)}\n")
        for cell in new_states:
            file.write(f"  register {cell} {new.cells[cell][0]}\n")
        file.write(f"changed cone cells in the patched synthesis {len(new_cone_cells)}\n")
        file.write(f"cells to copy {len(copied)}\n")
        kinds = defaultdict(int)
        for cell in copied:
            kinds[new.cells[cell][0]] += 1
        for kind in sorted(kinds):
            file.write(f"  copy {kind} {kinds[kind]}\n")
        file.write(f"old cone cells, candidates for removal {len(candidates)}\n")
    print(open(args.report).read(), end="")
    if removed_points:
        raise SystemExit("endpoints removed by the change: " + ", ".join(removed_points[:10]))


if __name__ == "__main__":
    main()

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)x(?:p?\d+)f?_ASAP7_75t_(?:L|R|SL)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F_]+)|(\d+)|(\S)")
STATE_FAMILIES = ("DFF", "SDF", "ICG", "DHL", "DLL")
BUFFER_FAMILIES = ("BUF", "HB1", "HB2", "HB3", "HB4")
TIE_VALUES = {"TIEHI": 1, "TIELO": 0}


def fail(message):
    print(f"eco compare: {message}", file=sys.stderr)
    sys.exit(1)


def database_name(escaped, text):
    # The database keeps the brackets of an escaped Verilog name escaped.
    if escaped:
        return text.replace("[", "\\[").replace("]", "\\]")
    return text


def family(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else None


# LEF PINS
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, directions)

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, plain, constant, number, mark = match.groups()
            if escaped is not None:
                yield ("name", database_name(True, escaped))
            elif plain is not None:
                yield ("name", plain)
            elif constant is not None:
                yield ("constant", constant)
            elif number is not None:
                yield ("number", number)
            else:
                yield ("mark", mark)

    def read(self, path, directions):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        tokens = list(self.tokens(text))
        widths = {}
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position]

        def bits(name):
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression():
            kind, value = take()
            if kind == "mark" and value == "{":
                result = []
                while True:
                    result.extend(expression())
                    kind, value = take()
                    if value == "}":
                        return result
                    if value != ",":
                        fail(f"{path}: unexpected '{value}' in a concatenation")
            if kind == "constant":
                fail(f"{path}: constant {value} in a connection")
            if kind != "name":
                fail(f"{path}: unexpected '{value}' in a connection")
            return bits(value)

        modules = 0
        while position < len(tokens):
            kind, value = take()
            if kind == "name" and value == "module":
                modules += 1
                while take()[1] != ";":
                    pass
            elif kind == "name" and value == "endmodule":
                continue
            elif kind == "name" and value in ("input", "output", "inout", "wire"):
                direction = value
                span = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    span = (high, low)
                while True:
                    kind, name = take()
                    if span:
                        widths[name] = span
                    for bit in bits(name):
                        if direction == "input":
                            self.inputs.add(bit)
                            self.driver[bit] = ("port", bit)
                        elif direction == "output":
                            self.outputs.append(bit)
                        elif direction == "inout":
                            fail(f"{path}: inout port {bit}")
                    if take()[1] == ";":
                        break
            elif kind == "name" and value == "assign":
                fail(f"{path}: assign statements are not read")
            elif kind == "name":
                master = value
                instance = take()[1]
                if take()[1] != "(":
                    fail(f"{path}: no pin list for {instance}")
                pins = {}
                master_pins = directions.get(master)
                if master_pins is None:
                    fail(f"{path}: no LEF for {master}")
                while True:
                    kind, mark = take()
                    if mark == ")":
                        break
                    if mark == ",":
                        continue
                    if mark != ".":
                        fail(f"{path}: unexpected '{mark}' in the pins of {instance}")
                    pin = take()[1]
                    take()
                    if peek()[1] == ")":
                        take()
                        continue
                    nets = expression()
                    take()
                    if len(nets) == 1 and pin in master_pins:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                take()
                for pin, net in pins.items():
                    direction = master_pins.get(pin)
                    if direction is None:
                        fail(f"{path}: {master} has no pin {pin}")
                    if direction == "OUTPUT":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = ("cell", instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                self.cells[instance] = (master, pins, master_pins)
            else:
                fail(f"{path}: unexpected '{value}'")
        if modules != 1:
            fail(f"{path}: {modules} modules, a flat netlist has one")

    def is_state(self, instance):
        master = self.cells[instance][0]
        name = family(master)
        return name is None or name.startswith(STATE_FAMILIES)

    def input_pins(self, instance):
        master, pins, master_pins = self.cells[instance]
        return sorted(pin for pin in master_pins if master_pins[pin] != "OUTPUT" and
                      pin not in ("VDD", "VSS"))


# SIGNATURES
# A net's signature is its driver's function and its inputs' signatures,
# down to register, block and port outputs, which go by name. Buffers pass
# their input's signature on. Both netlists share the table, so that equal
# numbers mean equal logic.
class Signatures:
    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def of_netlist(self, netlist):
        memo = {}

        def direct(net):
            if net is None:
                return ("open",), None
            source = netlist.driver.get(net)
            if source is None:
                return ("undriven", net), None
            if source[0] == "port":
                return ("port", net), None
            instance, pin = source[1], source[2]
            master, pins, _ = netlist.cells[instance]
            name = family(master)
            if netlist.is_state(instance):
                return ("out", instance, pin), None
            if name in TIE_VALUES:
                return ("constant", TIE_VALUES[name]), None
            inputs = [pins.get(other) for other in netlist.input_pins(instance)]
            if name in BUFFER_FAMILIES:
                return None, inputs
            return (name, pin), inputs

        for start in list(netlist.driver) + list(netlist.loads):
            if start in memo:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                head, inputs = direct(net)
                if inputs is None:
                    memo[net] = self.intern(head)
                    stack.pop()
                    continue
                pending = [other for other in inputs if other is not None and other not in memo]
                if pending:
                    if len(stack) > 200000:
                        fail(f"{netlist.path}: a combinational loop through {net}")
                    stack.extend(pending)
                    continue
                values = tuple(memo[other] if other is not None else self.intern(("open",)) for other in inputs)
                memo[net] = values[0] if head is None else self.intern(head + values)
                stack.pop()
        memo[None] = self.intern(("open",))
        return memo


# SIMULATION
# Random values on the register, block and port outputs, shared by name
# between the netlists, give each net a word of bits. Nets of the new
# netlist whose word an old net shares are candidates for its reuse; the
# equivalence check proves or refutes each pair.
SIMULATION_BITS = 2048


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+]*", text):
        fail(f"cannot read the function '{text}'")
    code = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda name: f"v['{name.group(0)}']", text)
    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
    if code.strip() in ("0", "1"):
        code = "0" if code.strip() == "0" else "-1"
    return eval(f"lambda v: {code}")


def simulate(netlist, functions, boundary):
    mask = (1 << SIMULATION_BITS) - 1
    compiled = {}
    value = {}

    def direct(net):
        source = netlist.driver.get(net)
        if source is None:
            return 0, None
        if source[0] == "port":
            return boundary(("port", net)), None
        instance, pin = source[1], source[2]
        master, pins, _ = netlist.cells[instance]
        if netlist.is_state(instance):
            return boundary(("out", instance, pin)), None
        name = family(master)
        if name in TIE_VALUES:
            return (mask if TIE_VALUES[name] else 0), None
        if (master, pin) not in compiled:
            text = functions.get(master, {}).get(pin)
            if text is None:
                fail(f"no function for {master} pin {pin}")
            compiled[(master, pin)] = compile_function(text)
        inputs = netlist.input_pins(instance)
        return (compiled[(master, pin)], pins, inputs), [pins.get(other) for other in inputs]

    for start in list(netlist.driver) + list(netlist.loads):
        if start in value:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            head, inputs = direct(net)
            if inputs is None:
                value[net] = head
                stack.pop()
                continue
            pending = [other for other in inputs if other is not None and other not in value]
            if pending:
                stack.extend(pending)
                continue
            function, pins, names = head
            words = {other: value.get(pins.get(other), 0) for other in names}
            value[net] = function(words) & mask
            stack.pop()
    return value


def fan_in(netlist, nets):
    seen = set()
    stack = [net for net in nets if net is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or netlist.is_state(source[1]):
            continue
        pins = netlist.cells[source[1]][1]
        stack.extend(pins[other] for other in netlist.input_pins(source[1]) if pins.get(other) is not None)
    return seen


def probe_pairs(old, new, old_state, new_state, points, functions):
    draw = random.Random(1)
    words = {}

    def boundary(key):
        if key not in words:
            words[key] = draw.getrandbits(SIMULATION_BITS)
        return words[key]

    old_value = simulate(old, functions, boundary)
    new_value = simulate(new, functions, boundary)
    by_value = defaultdict(list)
    for net in sorted(old.driver):
        source = old.driver[net]
        if source[0] == "cell" and not old.is_state(source[1]):
            by_value[old_value[net]].append(net)
    mask = (1 << SIMULATION_BITS) - 1
    roots = []
    for name, pin in points:
        if name is None:
            roots.append(pin)
        else:
            roots.append(new.cells[name][1].get(pin))
    for name in sorted(new_state - old_state):
        roots.extend(new.cells[name][1].get(other) for other in new.input_pins(name))
    pairs = []
    for net in sorted(fan_in(new, roots)):
        source = new.driver.get(net)
        if source is None or source[0] != "cell" or new.is_state(source[1]):
            continue
        word = new_value[net]
        if word in (0, mask):
            continue
        module = net.rpartition(".")[0]
        candidates = sorted(by_value.get(word, []), key=lambda other: (other.rpartition(".")[0] != module, other))
        for other in candidates[:2]:
            pairs.append((f"probe_{len(pairs)}", net, other))
    return pairs


# PATCH
def new_name(name):
    module, dot, leaf = name.rpartition(".")
    return f"{module}.eco{leaf}" if dot else f"eco{leaf}"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def read_netlists(arguments):
    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        fail("the two netlists have different ports")
    old_state = {name for name in old.cells if old.is_state(name)}
    new_state = {name for name in new.cells if new.is_state(name)}
    for name in sorted(old_state ^ new_state):
        if family((new.cells.get(name) or old.cells[name])[0]) is None:
            fail(f"block {name} is added or removed")
    for name in sorted(new_state & old_state):
        if family(old.cells[name][0]) != family(new.cells[name][0]):
            fail(f"{name} changed from {old.cells[name][0]} to {new.cells[name][0]}")
    return old, new, old_state, new_state


# PARTNERS
# The equivalence check pairs registers by name, so each netlist gets a
# stand-in for every register that only the other one has: same cell and
# clock port, data held low, output unread.
def write_partners(netlist, others, state, path, output, probes):
    with open(netlist.path) as source:
        text = source.read()
    end = text.rindex("endmodule")
    lines = []
    if others:
        lines.append("  wire partner_low;")
        lines.append("  TIELOx1_ASAP7_75t_R \\partner_tie  ( .L(partner_low) );")
    for index, name in enumerate(others):
        master, pins, _ = state.cells[name]
        clock = pins.get("CLK")
        if clock not in netlist.inputs:
            clock = "clk"
        lines.append(f"  wire partner_{index};")
        lines.append(f"  {master} {verilog_name(name)} ( .QN(partner_{index}), .CLK({clock}), .D(partner_low) );")
    for port, net in probes:
        lines.append(f"  output {port};")
        lines.append(f"  BUFx2_ASAP7_75t_R \\{port}_buffer  ( .A({verilog_name(net)}), .Y({port}) );")
    header = text.index(");")
    ports = "".join(f", {port}" for port, _ in probes)
    with open(output, "w") as copy:
        copy.write(text[:header] + ports + text[header:end] + "\n".join(lines) + ("\n" if lines else "") + text[end:])


def partners(arguments):
    old, new, old_state, new_state = read_netlists(arguments)
    pairs = []
    if arguments.points:
        functions = read_functions(arguments.lib)
        pairs = probe_pairs(old, new, old_state, new_state, read_points(arguments.points, new, new_state), functions)
        with open(arguments.pairs, "w") as listing:
            listing.write("".join(f"{port} {net} {other}\n" for port, net, other in pairs))
    write_partners(old, sorted(new_state - old_state), new, arguments.old, arguments.old_out,
                   [(port, other) for port, _, other in pairs])
    write_partners(new, sorted(old_state - new_state), old, arguments.new, arguments.new_out,
                   [(port, net) for port, net, _ in pairs])
    print(f"partners: {len(new_state - old_state)} in the old netlist, {len(old_state - new_state)} in the new;"
          f" {len(pairs)} pairs of nets to prove")


# CHANGED POINTS
# One a line: "pin INSTANCE PIN" for a register's or block's input, or
# "port NAME" for an output port. A line that fits none stops the import.
def read_points(path, new, new_state):
    points = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 2:
                if words[1] not in new.outputs:
                    fail(f"point {line.strip()}: no such output port")
                points.append((None, words[1]))
                continue
            if words[0] != "pin" or len(words) != 3:
                fail(f"cannot read the point '{line.strip()}'")
            name = database_name(True, words[1])
            if name not in new_state:
                fail(f"point {line.strip()}: no register or block {name}")
            master, pins, master_pins = new.cells[name]
            if master_pins.get(words[2]) not in ("INPUT", "INOUT"):
                fail(f"point {line.strip()}: {master} has no input {words[2]}")
            points.append((name, words[2]))
    return points


def patch(arguments):
    old, new, old_state, new_state = read_netlists(arguments)
    with open(arguments.available) as listing:
        available = set(line.strip() for line in listing if line.strip())
    signatures = Signatures()
    old_signature = signatures.of_netlist(old)
    new_signature = signatures.of_netlist(new)
    added = sorted(new_state - old_state)
    removed = sorted(old_state - new_state)

    # ENDPOINTS
    changed = []
    changed_ports = []
    for name, pin in read_points(arguments.points, new, new_state):
        if name is None:
            changed_ports.append(pin)
        elif name not in added and new.cells[name][1].get(pin) is not None:
            changed.append((name, pin, new.cells[name][1][pin]))
    for name in added:
        for pin in new.input_pins(name):
            if new.cells[name][1].get(pin) is not None:
                changed.append((name, pin, new.cells[name][1][pin]))
    changed_registers = sorted({name for name, _, _ in changed if name in old_state})

    # SOURCES
    # An old net of the same structure serves where the 1.0 database still
    # has it with a driver; otherwise the new netlist's cell is copied.
    old_by_signature = {}
    for net in sorted(old.driver):
        number = old_signature[net]
        source = old.driver[net]
        root = source[0] == "port" or family(old.cells[source[1]][0]) not in BUFFER_FAMILIES
        if net in available and (number not in old_by_signature or root and not old_by_signature[number][1]):
            old_by_signature[number] = (net, root)
    new_roots = {}
    for net in sorted(new.driver):
        source = new.driver[net]
        if source[0] == "cell" and family(new.cells[source[1]][0]) not in BUFFER_FAMILIES:
            new_roots.setdefault(new_signature[net], net)

    # A pair of nets that the equivalence check did not list as differing
    # is proved equal, and the old net serves the new one's signature.
    with open(arguments.probe_points) as listing:
        refuted = {line.split()[1] for line in listing if line.startswith("port probe_")}
    proved = {}
    with open(arguments.pairs) as listing:
        for line in listing:
            port, net, other = line.split()
            if port not in refuted and other in available:
                proved.setdefault(new_signature[net], other)

    lines = []
    made = {}
    new_cells = {}
    reused = set()
    equal = set()

    def source_of(number):
        key = signatures.keys[number]
        if key[0] == "out" and key[1] in old_state:
            return f"pin {key[1]} {key[2]}"
        if key[0] == "port":
            return f"port {key[1]}"
        if key[0] == "undriven":
            fail(f"undriven net {key[1]} in the new netlist")
        if key[0] not in ("out", "constant") and number in old_by_signature:
            reused.add(old_by_signature[number][0])
            return f"net {old_by_signature[number][0]}"
        if key[0] not in ("out", "constant") and number in proved:
            equal.add(proved[number])
            return f"net {proved[number]}"
        return f"net {made_net(number)}"

    def made_net(number):
        if number in made:
            return made[number]
        net = new_roots.get(number)
        if net is None:
            fail(f"no driver for signature {signatures.keys[number]}")
        instance, pin = new.driver[net][1], new.driver[net][2]
        name = new_name(net)
        made[number] = name
        if instance in new_state:
            lines.append(f"output {instance} {pin} {name}")
            return name
        cell = new_name(instance)
        lines.append(f"output {cell} {pin} {name}")
        if cell in new_cells:
            return name
        master, pins, _ = new.cells[instance]
        new_cells[cell] = True
        lines.append(f"cell {cell} {master}")
        for other in new.input_pins(instance):
            if pins.get(other) is None:
                fail(f"open input {other} of {instance}")
            lines.append(f"input {cell} {other} {source_of(new_signature[pins[other]])}")
        return name

    for name in added:
        lines.append(f"register {name} {new.cells[name][0]}")
    for name in removed:
        lines.append(f"remove {name}")
    clock_pins = 0
    for name, pin, net in changed:
        number = new_signature[net]
        if pin == "CLK":
            siblings = [other for other in sorted(old_state & new_state)
                        if new.cells[other][1].get("CLK") is not None and
                        new_signature[new.cells[other][1]["CLK"]] == number]
            module = name.rpartition(".")[0]
            siblings.sort(key=lambda other: (not other.startswith(module), other))
            lines.append(f"clock {name} {pin} {source_of(number)} siblings {' '.join(siblings[:64])}".rstrip())
            clock_pins += 1
            continue
        lines.append(f"endpoint {name} {pin} {source_of(number)}")
    for port in changed_ports:
        lines.append(f"port_endpoint {port} {source_of(new_signature[port])}")
    for name in added:
        for pin, net in new.cells[name][1].items():
            if new.cells[name][2].get(pin) == "OUTPUT" and new_signature[net] not in made:
                made_net(new_signature[net])

    order = {"register": 0, "cell": 0, "remove": 1, "output": 2, "input": 3, "endpoint": 4, "port_endpoint": 4,
             "clock": 4}
    lines.sort(key=lambda line: order[line.split()[0]])
    with open(arguments.patch, "w") as listing:
        listing.write("\n".join(lines) + "\n")

    # REPORT
    figures = [
        ("registers_added", len(added)),
        ("registers_removed", len(removed)),
        ("registers_changed", len(changed_registers)),
        ("endpoints_changed", len(changed)),
        ("clock_pins_changed", clock_pins),
        ("ports_changed", len(changed_ports)),
        ("cells_copied", len(new_cells)),
        ("nets_made", len(made)),
        ("old_nets_reused", len(reused)),
        ("old_nets_proved", len(equal)),
        ("pairs_refuted", len(refuted)),
    ]
    with open(arguments.report, "w") as report:
        for name, value in figures:
            report.write(f"{name} {value}\n")
        for name in added:
            report.write(f"added {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
        for name in changed_registers:
            report.write(f"changed {name}\n")
        for port in changed_ports:
            report.write(f"changed_port {port}\n")
    print("eco compare: " + " ".join(f"{name} {value}" for name, value in figures))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("partners", "patch"):
        command = commands.add_parser(name)
        command.add_argument("--old", required=True)
        command.add_argument("--new", required=True)
        command.add_argument("--lef", nargs="+", required=True)
    commands.choices["partners"].add_argument("--old-out", required=True)
    commands.choices["partners"].add_argument("--new-out", required=True)
    commands.choices["partners"].add_argument("--points")
    commands.choices["partners"].add_argument("--lib", nargs="+")
    commands.choices["partners"].add_argument("--pairs")
    commands.choices["patch"].add_argument("--probe-points", required=True)
    commands.choices["patch"].add_argument("--pairs", required=True)
    commands.choices["patch"].add_argument("--points", required=True)
    commands.choices["patch"].add_argument("--available", required=True)
    commands.choices["patch"].add_argument("--patch", required=True)
    commands.choices["patch"].add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "partners":
        partners(arguments)
    else:
        patch(arguments)


if __name__ == "__main__":
    main()

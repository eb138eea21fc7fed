#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

PARTITION_CELL = "cluster"
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
CONE_DEPTH = 8

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<other>\S)
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# TOKENS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "other":
            raise NetlistError(f"unexpected character '{value}'")
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def next(self):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        self.position += 1
        return token

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            raise NetlistError(f"expected '{value}', found '{found}'")

    def name(self):
        kind, value = self.next()
        if kind != "name":
            raise NetlistError(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.next()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"expected an integer, found '{value}'")
        return int(value)

    def skip_to(self, value):
        while self.next()[1] != value:
            pass


# POWER INTENT
# The UPF is Tcl. Its commands are split into words by Tcl's quoting rules, and a substitution, which a
# check can't evaluate, stops the read.
def upf_commands(text):
    commands = []
    words = []
    word = None
    depth = 0
    position = 0
    while position < len(text):
        char = text[position]
        if depth:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if not depth:
                    position += 1
                    continue
            elif char == "\\":
                word += char
                position += 1
                char = text[position]
            word += char
        elif char == "\\" and text[position + 1:position + 2] == "\n":
            if word is not None:
                words.append(word)
                word = None
            position += 1
        elif char in "\n;":
            if word is not None:
                words.append(word)
                word = None
            if words:
                commands.append(words)
            words = []
        elif char in " \t\r":
            if word is not None:
                words.append(word)
                word = None
        elif char == "#" and not words and word is None:
            while position < len(text) and text[position] != "\n":
                position += 1
            continue
        elif char in "[$\"":
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: '{char}' substitution or quoting is not read")
        elif char == "{" and word is None:
            word = ""
            depth = 1
        else:
            word = (word or "") + char
        position += 1
    if depth:
        raise NetlistError("unbalanced braces")
    if word is not None:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def read_switched_domain(path):
    with open(path) as handle:
        commands = upf_commands(handle.read())
    domains = {}
    for words in commands:
        if words[0] != "create_power_domain":
            continue
        options = {}
        name = None
        rest = words[1:]
        while rest:
            word = rest.pop(0)
            if word in ("-elements", "-exclude_elements", "-scope", "-supply"):
                options[word] = rest.pop(0).split()
            elif word.startswith("-"):
                options[word] = True
            else:
                name = word
        if name is None:
            raise NetlistError(f"create_power_domain without a name in {path}")
        domains[name] = options
    switched = [name for name, options in domains.items() if "-include_scope" not in options]
    if len(switched) != 1:
        raise NetlistError(f"{len(switched)} domains without the top scope in {path}, expected one switched domain")
    elements = domains[switched[0]].get("-elements", [])
    if not elements:
        raise NetlistError(f"switched domain {switched[0]} has no elements in {path}")
    return switched[0], elements


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# MODULES
class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def read_range(reader):
    reader.expect("[")
    msb = reader.integer()
    reader.expect(":")
    lsb = reader.integer()
    reader.expect("]")
    return msb, lsb


def bits_of(name, ranges):
    # An undeclared name is an implicit scalar net, as the language defines it
    span = ranges.setdefault(name, None)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        return [f"const{i}" for i in range(32)]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ?" for c in digits):
        return [f"const_{digits}"] * int(width or 32)
    number = int(digits, base)
    count = int(width) if width else 32
    return [f"const{(number >> i) & 1}" for i in reversed(range(count))]


def read_expression(reader, ranges):
    kind, value = reader.peek()
    if value == "{":
        reader.next()
        if reader.peek()[0] == "number" and reader.peek(1)[1] == "{":
            count = reader.integer()
            reader.expect("{")
            inner = read_expression(reader, ranges)
            reader.expect("}")
            reader.expect("}")
            return inner * count
        bits = []
        while True:
            bits += read_expression(reader, ranges)
            if reader.peek()[1] == ",":
                reader.next()
                continue
            reader.expect("}")
            return bits
    if kind == "number":
        reader.next()
        return constant_bits(value)
    name = reader.name()
    if reader.peek()[1] != "[":
        return bits_of(name, ranges)
    reader.next()
    first = reader.integer()
    if reader.peek()[1] == ":":
        reader.next()
        second = reader.integer()
        reader.expect("]")
        step = -1 if first >= second else 1
        return [f"{name}[{i}]" for i in range(first, second + step, step)]
    reader.expect("]")
    return [f"{name}[{first}]"]


def read_declaration(reader, module, keyword):
    span = None
    if reader.peek()[1] in ("wire", "reg", "logic"):
        reader.next()
    if reader.peek()[1] == "[":
        span = read_range(reader)
    while True:
        name = reader.name()
        module.ranges[name] = span
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if reader.peek()[1] == "=":
            raise NetlistError(f"initialized declaration of '{name}' is not supported")
        kind, value = reader.next()
        if value == ";":
            return
        if value != ",":
            raise NetlistError(f"unexpected '{value}' in declaration of '{name}'")


def read_instance(reader, module, cell):
    if reader.peek()[1] == "#":
        reader.next()
        reader.expect("(")
        depth = 1
        while depth:
            value = reader.next()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
    name = reader.name()
    if reader.peek()[1] == "[":
        raise NetlistError(f"instance array '{name}' is not supported")
    reader.expect("(")
    pins = {}
    while reader.peek()[1] != ")":
        if reader.peek()[1] != ".":
            raise NetlistError(f"instance '{name}' connects by position")
        reader.next()
        pin = reader.name()
        reader.expect("(")
        bits = [] if reader.peek()[1] == ")" else read_expression(reader, module.ranges)
        reader.expect(")")
        pins[pin] = bits
        if reader.peek()[1] == ",":
            reader.next()
    reader.expect(")")
    reader.expect(";")
    module.instances.append((cell, name, pins))


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read()))
    modules = {}
    while reader.peek()[0] is not None:
        kind, value = reader.next()
        if value != "module":
            raise NetlistError(f"expected 'module', found '{value}'")
        module = Module(reader.name())
        if reader.peek()[1] == "(":
            reader.skip_to(")")
        reader.expect(";")
        while True:
            kind, value = reader.next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"):
                read_declaration(reader, module, value)
            elif value == "assign":
                while True:
                    left = read_expression(reader, module.ranges)
                    reader.expect("=")
                    right = read_expression(reader, module.ranges)
                    if len(left) != len(right):
                        raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                    module.assigns += list(zip(left, right))
                    if reader.next()[1] == ";":
                        break
            elif kind == "name":
                read_instance(reader, module, value)
            else:
                raise NetlistError(f"unexpected '{value}' in module '{module.name}'")
        modules[module.name] = module
    return modules


# PIN DIRECTIONS
def read_cell_directions(paths):
    directions = {}
    pattern = re.compile(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", re.S)
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in pattern.finditer(text):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*([^;()]*?)\s*[;)]", match.group(2)):
                for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                    if name not in ("logic", "wire", "reg"):
                        pins[name] = kind
            directions[match.group(1)] = pins
    return directions


def read_block_ports(path, block):
    with open(path) as handle:
        text = strip_comments(handle.read())
    start = re.search(rf"\bmodule\s+{block}\b", text)
    if not start:
        raise NetlistError(f"no module '{block}' in {path}")
    header = text[start.end():text.index(");", start.end())]
    ports = {}
    for kind, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)", header):
        ports[name] = (kind, (int(msb), int(lsb)) if msb else None)
    if not ports:
        raise NetlistError(f"no ports found for '{block}' in {path}")
    return ports


def kit_base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, cell_directions, block_ports):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.ports = collections.defaultdict(list)
        self.instances = {}
        self.pin_nets = {}
        for name, direction in module.directions.items():
            for bit in bits_of(name, module.ranges):
                net = self.find(bit)
                self.ports[net].append((bit, direction))
                if direction == "input":
                    self.drivers[net].append(("port", bit))
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell == PARTITION_CELL:
                directions = {pin: info[0] for pin, info in block_ports.items()}
            else:
                directions = cell_directions.get(kit_base_name(cell))
            if directions is None:
                if pins:
                    raise NetlistError(f"no pin directions for cell '{cell}' (instance '{name}')")
                continue
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"cell '{cell}' has no pin '{pin}' (instance '{name}')")
                for index, bit in enumerate(bits):
                    if bit.startswith("const"):
                        continue
                    net = self.find(bit)
                    self.pin_nets[(name, pin, index)] = net
                    if directions[pin] == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net_of(self, instance, pin, index=0):
        return self.pin_nets.get((instance, pin, index))

    def cell(self, instance):
        return self.instances[instance][0]


def describe(net):
    return net if net else "(none)"


def under(instance, prefix):
    return instance.startswith(prefix + ".") or instance.startswith(prefix + "/")


# Placement builds the enable's tree from buffers and inverters, so clamps are compared by the
# first other driver behind them and the parity of the inverters on the way.
def trace_enable_root(connectivity, net):
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            break
        instance, pin = drivers[0]
        cell = connectivity.cell(instance)
        if INVERTER_CELL.match(cell):
            inversions += 1
        elif not BUFFER_CELL.match(cell):
            break
        net = connectivity.net_of(instance, "A")
    return net, inversions % 2 == 1


def fan_in_cone(connectivity, net):
    registers = set()
    ports = set()
    # Buffers and inverters, which repair strings along long nets, do not count toward the depth.
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, depth = frontier.pop()
        for driver, pin in connectivity.drivers.get(current, []):
            if driver == "port":
                ports.add(pin)
                continue
            cell, pins = connectivity.instances[driver]
            if REGISTER_CELL.match(cell) or cell == PARTITION_CELL:
                registers.add(driver)
                continue
            step = 0 if re.match(r"(BUF|INV|HB)", cell) else 1
            if depth + step > CONE_DEPTH:
                continue
            for input_pin, bits in pins.items():
                for index in range(len(bits)):
                    source = connectivity.net_of(driver, input_pin, index)
                    if source and source not in seen and (driver, input_pin) in connectivity.loads.get(source, []):
                        seen.add(source)
                        frontier.append((source, depth + step))
    return registers, ports


# CHECKS
def check(connectivity, block_ports, top_ports, domain):
    violations = []
    clamp_enables = collections.defaultdict(collections.Counter)
    clamp_of_pin = []
    used_clamps = set()
    fetch_pins = 0

    # Switched domain
    # The partitions are the UPF elements that are partition instances, numbered west to east by name as the
    # floorplan places them. The other elements hold the fetch-port buffers and the spare cells that the
    # layout adds, which a netlist from before placement, one without any spare cell, lacks.
    domain_name, elements = domain
    instance_names = connectivity.instances.keys()
    placed = any(name.startswith("spare_") for name in instance_names)
    for element in elements:
        if not placed and element.startswith("spare_"):
            continue
        if element not in connectivity.instances and not any(under(name, element) for name in instance_names):
            violations.append(f"{domain_name} element {element}: matches no instance of the netlist")
    partition_names = sorted((element for element in elements
                              if connectivity.instances.get(element, ("",))[0] == PARTITION_CELL), key=natural_key)
    if not partition_names:
        violations.append(f"{domain_name}: no element is an instance of '{PARTITION_CELL}'")
    for name, (cell, pins) in connectivity.instances.items():
        if cell == PARTITION_CELL and name not in partition_names:
            violations.append(f"{name}: instance of '{PARTITION_CELL}' outside the switched domain {domain_name}")
    buffer_elements = [element for element in elements if element not in partition_names]
    partitions = dict(enumerate(partition_names))

    for number, instance in sorted(partitions.items()):
        pins = connectivity.instances[instance][1]
        for port, (direction, span) in block_ports.items():
            if direction != "output" and not port.startswith("fetch_"):
                continue
            indices = list(range(span[0], span[1] - 1, -1)) if span else [None]
            width = len(indices)
            bits = pins.get(port, [])
            if len(bits) not in (0, width):
                violations.append(f"{instance}/{port}: {len(bits)} bits connected, {width} expected")
                continue
            for position, bit_index in enumerate(indices):
                pin_name = f"{instance}/{port}" + ("" if bit_index is None else f"[{bit_index}]")
                net = connectivity.net_of(instance, port, position) if bits else None
                offset = 0 if span is None else min(span)
                top_index = width * number + (0 if bit_index is None else bit_index - offset)
                fetch_pins += port.startswith("fetch_")
                if port.startswith("fetch_") and direction == "output":
                    violations += check_fetch_output(connectivity, pin_name, net, buffer_elements, port, top_index, top_ports)
                elif port.startswith("fetch_"):
                    violations += check_fetch_input(connectivity, pin_name, net, buffer_elements, port, top_index, top_ports)
                else:
                    found, clamp = check_clamped_output(connectivity, pin_name, net, number, elements)
                    violations += found
                    if clamp:
                        used_clamps.add(clamp)
                        enable = trace_enable_root(connectivity, connectivity.net_of(clamp, "B"))
                        clamp_enables[number][enable] += 1
                        clamp_of_pin.append((number, pin_name, clamp, enable))

    # Clamp enable
    # Each partition's clamps share one enable, a power sequencer register beside the partition, opened by
    # test_mode.
    enables = {}
    for number, counter in clamp_enables.items():
        enables[number] = counter.most_common(1)[0][0]
    for number, pin_name, clamp, root in clamp_of_pin:
        if root[0] is None:
            violations.append(f"{pin_name}: clamp {clamp} input B is tied or unconnected")
        elif root != enables[number]:
            parity = "odd" if root[1] else "even"
            violations.append(f"{pin_name}: clamp {clamp} input B comes from {describe(root[0])} through an {parity} "
                              f"number of inverters, unlike the partition's other clamps")
    for number, (enable, inverted) in sorted(enables.items()):
        if enable is None:
            continue
        registers, ports = fan_in_cone(connectivity, enable)
        if "test_mode" not in ports:
            violations.append(f"clamp enable {enable} of {partitions[number]}: test_mode is not in its input cone")
        if not any(under(register, "u_power_sequencer") for register in registers):
            violations.append(f"clamp enable {enable} of {partitions[number]}: no power sequencer register in its input cone")
    if len({enable for enable, inverted in enables.values()} - {None}) not in (0, 1, len(partitions)):
        violations.append(f"clamp enables: {len(enables)} partitions share {len(set(enables.values()))} enables, "
                          f"expected one or one for each partition")
    enable = None
    inverted = False
    if enables:
        enable, inverted = enables[min(enables)]

    # Clamp cells that clamp nothing
    for name, (cell, pins) in connectivity.instances.items():
        if re.match(r"u_clamp_\d+[./]", name) and CLAMP_CELL.match(cell) and name not in used_clamps:
            violations.append(f"{name}: clamp cell not driven by a partition output")

    return violations, None if enable is None else (enable, inverted), len(used_clamps), fetch_pins


def loads_and_ports(connectivity, net):
    return connectivity.loads.get(net, []), [bit for bit, direction in connectivity.ports.get(net, [])]


# A buffer between a partition pin and its clamp would be powered from VDD with a floating input
# while VDD_HPU is off, so the clamp must be the only load, and it must stand outside the switched domain.
def check_clamped_output(connectivity, pin_name, net, number, elements):
    if net is None:
        return [f"{pin_name}: not connected to a clamp"], None
    problems = []
    drivers = connectivity.drivers.get(net, [])
    if len(drivers) != 1:
        problems.append(f"{pin_name}: net {net} has {len(drivers)} drivers")
    loads, ports = loads_and_ports(connectivity, net)
    if ports:
        problems.append(f"{pin_name}: net {net} reaches port {', '.join(ports)} without a clamp")
    clamp = None
    others = []
    for instance, pin in loads:
        cell = connectivity.cell(instance)
        if clamp is None and pin == "A" and CLAMP_CELL.match(cell) and under(instance, f"u_clamp_{number}"):
            clamp = instance
        else:
            others.append(f"{instance}/{pin} ({cell})")
    shown = ", ".join(others[:4]) + (f" and {len(others) - 4} more" if len(others) > 4 else "")
    if clamp is not None and any(under(clamp, element) for element in elements):
        problems.append(f"{pin_name}: clamp {clamp} is inside the switched domain")
    if clamp is None:
        problems.append(f"{pin_name}: net {net} drives no clamp of u_clamp_{number}, loads: {shown or 'none'}")
    elif others:
        problems.append(f"{pin_name}: net {net} drives {len(others)} load(s) besides clamp {clamp}: {shown}")
    return problems, clamp


def check_fetch_output(connectivity, pin_name, net, buffer_elements, port, top_index, top_ports):
    if net is None:
        return [f"{pin_name}: not connected"]
    loads, ports = loads_and_ports(connectivity, net)
    if ports or len(loads) != 1:
        return [f"{pin_name}: net {net} must drive exactly one fetch-port buffer, drives {len(loads)} load(s) and {len(ports)} port(s)"]
    instance, pin = loads[0]
    cell = connectivity.cell(instance)
    if pin != "A" or not BUFFER_CELL.match(cell) or not any(under(instance, element) for element in buffer_elements):
        return [f"{pin_name}: net {net} drives {instance}/{pin} ({cell}), not a buffer of the switched domain"]
    expected = f"{port}[{top_index}]" if top_ports.get(port) else port
    net = connectivity.net_of(instance, "Y")
    for _ in range(16):
        loads, ports = loads_and_ports(connectivity, net)
        if ports and not loads:
            if ports != [expected]:
                return [f"{pin_name}: reaches {', '.join(ports)}, expected {expected}"]
            return []
        if len(loads) == 1 and not ports and loads[0][1] == "A" and BUFFER_CELL.match(connectivity.cell(loads[0][0])):
            net = connectivity.net_of(loads[0][0], "Y")
            continue
        return [f"{pin_name}: net {describe(net)} after the fetch-port buffer forks or ends ({len(loads)} load(s), ports {ports or 'none'})"]
    return [f"{pin_name}: buffer chain to {expected} too long"]


def check_fetch_input(connectivity, pin_name, net, buffer_elements, port, top_index, top_ports):
    if net is None:
        return [f"{pin_name}: not connected"]
    expected = f"{port}[{top_index}]" if top_ports.get(port) else port
    drivers = connectivity.drivers.get(net, [])
    if len(drivers) != 1 or drivers[0][0] == "port":
        return [f"{pin_name}: net {net} is not driven by one fetch-port buffer"]
    instance, pin = drivers[0]
    cell = connectivity.cell(instance)
    if not BUFFER_CELL.match(cell) or not any(under(instance, element) for element in buffer_elements):
        return [f"{pin_name}: driven by {instance} ({cell}), not a buffer of the switched domain"]
    net = connectivity.net_of(instance, "A")
    for _ in range(16):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) == 1 and drivers[0][0] == "port":
            if drivers[0][1] != expected:
                return [f"{pin_name}: comes from {drivers[0][1]}, expected {expected}"]
            return []
        if len(drivers) == 1 and BUFFER_CELL.match(connectivity.cell(drivers[0][0])):
            net = connectivity.net_of(drivers[0][0], "A")
            continue
        return [f"{pin_name}: net {describe(net)} before the fetch-port buffer is not a port"]
    return [f"{pin_name}: buffer chain from {expected} too long"]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Clamp and fetch-buffer connectivity of the top netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="yamuna_ic")
    parser.add_argument("--block-source", default="rtl/cluster/cluster.sv",
                        help="Verilog that declares the partition's ports")
    parser.add_argument("--upf", default="upf/yamuna_ic.upf",
                        help="power intent that names the switched domain's elements")
    parser.add_argument("--cell-models", default=None,
                        help="folder of the kit's Verilog cell models")
    arguments = parser.parse_args()

    cell_folder = arguments.cell_models or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    try:
        model_files = sorted(glob.glob(os.path.join(cell_folder, "asap7sc7p5t_*.v")))
        if not model_files:
            raise NetlistError(f"no cell models in {cell_folder}")
        cell_directions = read_cell_directions(model_files)
        block_ports = read_block_ports(arguments.block_source, PARTITION_CELL)
        domain = read_switched_domain(arguments.upf)
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module '{arguments.top}' in the netlist")
        top = modules[arguments.top]
        for cell, name, pins in top.instances:
            if cell in modules and cell != PARTITION_CELL:
                raise NetlistError(f"hierarchical netlist (instance '{name}' of module '{cell}') is not supported")
        connectivity = Connectivity(top, cell_directions, block_ports)
        top_ports = {name: top.ranges[name] for name in top.directions}
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot read {arguments.netlist}: {error}")
        print("CLAMPS FAIL (netlist not read)")
        return 1

    violations, enable, clamps, fetch_pins = check(connectivity, block_ports, top_ports, domain)
    for violation in violations:
        print(f"VIOLATION {violation}")
    verdict = "PASS" if not violations else "FAIL"
    enable_name = "(none)" if enable is None else enable[0] + (" inverted" if enable[1] else "")
    print(f"CLAMPS {verdict} {len(violations)} violation(s), {clamps} clamped partition outputs, "
          f"{fetch_pins} fetch pins, clamp enable from {enable_name}, switched domain {domain[0]} of {arguments.upf}, "
          f"netlist {arguments.netlist}")
    return 0 if not violations else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import glob
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)


def strip_escape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
            stateful = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "functions": functions, "stateful": stateful}
    return cells


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        port = PORT.match(statement)
        if port:
            if port.group(1) == "input":
                names = [strip_escape(n) for n in port.group(5).split(",")]
                for name in names:
                    if port.group(2):
                        high, low = int(port.group(3)), int(port.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        if statement.startswith(("wire", "assign", "reg")):
            if statement.startswith("assign"):
                raise SystemExit(f"FAIL assign statements are not read: {statement[:80]}")
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise SystemExit(f"FAIL unparsed statement: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = strip_escape(net) if net else None
        instances[strip_escape(name)] = {"master": master, "pins": pins}
    return inputs, instances


def compile_function(text):
    """A Liberty function as a Python expression over bit vectors of the pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]|\S", text)
    words = []
    previous = None
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if previous is not None and (re.match(r"[A-Za-z_)]", previous)):
                raise SystemExit(f"FAIL implicit AND in the function {text}")
            words.append(f"pins[{token!r}]")
        elif token == "!":
            words.append("~")
        elif token in "*+^()":
            words.append({"*": " & ", "+": " | ", "^": " ^ "}.get(token, token))
        elif token == "1":
            words.append("mask")
        elif token == "0":
            words.append("0")
        else:
            raise SystemExit(f"FAIL unread token {token} in the function {text}")
        previous = token
    return compile("".join(words), text, "eval")


def evaluate(cell, pin, values, mask, compiled):
    key = (id(cell), pin)
    if key not in compiled:
        compiled[key] = compile_function(cell["functions"][pin])
    return eval(compiled[key], {}, {"pins": values, "mask": mask}) & mask


def tcl_word(text):
    return "{" + text + "}"


def drivers(instances, liberty):
    driver = {}
    for name, instance in instances.items():
        cell = liberty.get(instance["master"])
        if cell is None:
            raise SystemExit(f"FAIL no Liberty for {instance['master']} ({name})")
        for pin, net in instance["pins"].items():
            if net is None:
                continue
            direction = cell["pins"].get(pin)
            if direction is None:
                raise SystemExit(f"FAIL {instance['master']} has no pin {pin} ({name})")
            if direction == "output":
                if net in driver:
                    raise SystemExit(f"FAIL net {net} has two drivers")
                driver[net] = (name, pin)
    return driver


def is_gate(master, liberty):
    return not liberty[master]["stateful"] and re.search(r"_ASAP7_75t_(R|L|SL)$", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or globs")
    parser.add_argument("--register", required=True, nargs="+", help="register instances whose D cones are taken")
    parser.add_argument("--layout", help="netlist of the layout to be changed, whose nets are reused where equal")
    parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty([path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))])
    inputs, instances = read_netlist(arguments.netlist)
    driver = drivers(instances, liberty)

    def leaf_of(net):
        if net in inputs:
            return ("port", net)
        if net not in driver:
            raise SystemExit(f"FAIL net {net} has no driver")
        source, pin = driver[net]
        if not is_gate(instances[source]["master"], liberty):
            return ("pin", source, pin)
        return None

    # CONES
    # A cone stops at ports and at the outputs of registers, clock gates and macros, whose names the layout
    # keeps.
    roots = {}
    leaves = {}
    cone = set()
    stack = []
    for register in arguments.register:
        if register not in instances:
            raise SystemExit(f"FAIL no register {register} in {arguments.netlist}")
        instance = instances[register]
        if not liberty[instance["master"]]["stateful"]:
            raise SystemExit(f"FAIL {register} is not a register")
        if instance["pins"].get("D") is None:
            raise SystemExit(f"FAIL {register} has no D pin")
        roots[register] = instance["pins"]["D"]
        stack.append(instance["pins"]["D"])
    while stack:
        net = stack.pop()
        leaf = leaf_of(net)
        if leaf:
            leaves[net] = leaf
            continue
        source = driver[net][0]
        if source in cone:
            continue
        cone.add(source)
        cell = liberty[instances[source]["master"]]
        for pin, input_net in instances[source]["pins"].items():
            if input_net is not None and cell["pins"][pin] != "output":
                stack.append(input_net)

    # FUNCTIONS
    # Every leaf is a free variable, and each net's function is its truth table over all leaves. A net of
    # the layout with the same function is used in place of the cone's own.
    reuse = {}
    if arguments.layout:
        names = sorted(leaves)
        if len(names) > 22:
            raise SystemExit(f"FAIL {len(names)} leaves are too many for truth tables")
        mask = (1 << (1 << len(names))) - 1
        variables = {}
        for index, net in enumerate(names):
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            for start in range(0, 1 << len(names), 2 * period):
                pattern |= block << start
            variables[net] = pattern & mask
        compiled = {}
        value = dict(variables)

        def new_value(net):
            if net in value:
                return value[net]
            source, pin = driver[net]
            instance = instances[source]
            cell = liberty[instance["master"]]
            pins = {input_pin: new_value(input_net) for input_pin, input_net in instance["pins"].items()
                    if input_net is not None and cell["pins"][input_pin] != "output"}
            value[net] = evaluate(cell, pin, pins, mask, compiled)
            return value[net]

        for net in roots.values():
            new_value(net)

        layout_inputs, layout_instances = read_netlist(arguments.layout)
        layout_driver = drivers(layout_instances, liberty)
        layout_value = {}
        for net, leaf in leaves.items():
            if leaf[0] == "port":
                if leaf[1] not in layout_inputs:
                    raise SystemExit(f"FAIL the layout has no input {leaf[1]}")
                layout_value[leaf[1]] = variables[net]
            else:
                instance = layout_instances.get(leaf[1])
                if instance is None or instance["pins"].get(leaf[2]) is None:
                    raise SystemExit(f"FAIL the layout has no pin {leaf[1]}/{leaf[2]}")
                layout_value[instance["pins"][leaf[2]]] = variables[net]
        loads = {}
        for name, instance in layout_instances.items():
            cell = liberty[instance["master"]]
            if not is_gate(instance["master"], liberty):
                continue
            for pin, net in instance["pins"].items():
                if net is not None and cell["pins"][pin] != "output":
                    loads.setdefault(net, set()).add(name)
        work = list(layout_value)
        while work:
            net = work.pop()
            for name in loads.get(net, ()):
                instance = layout_instances[name]
                cell = liberty[instance["master"]]
                pins = {}
                for pin, input_net in instance["pins"].items():
                    if input_net is not None and cell["pins"][pin] != "output":
                        if input_net not in layout_value:
                            break
                        pins[pin] = layout_value[input_net]
                else:
                    for pin, output_net in instance["pins"].items():
                        if output_net is not None and cell["pins"][pin] == "output" and output_net not in layout_value:
                            layout_value[output_net] = evaluate(cell, pin, pins, mask, compiled)
                            work.append(output_net)
        by_function = {}
        for net, function in layout_value.items():
            if layout_driver.get(net) and is_gate(layout_instances[layout_driver[net][0]]["master"], liberty):
                by_function.setdefault(function, net)
        for net, function in value.items():
            if net in leaves or function not in by_function:
                continue
            reuse[net] = by_function[function]
        print(f"{len(layout_value)} nets of the layout computed from the {len(names)} leaves")

    # COPY
    # From each register back, a net that the layout already has is taken from it, and the gate that
    # drives any other net is copied under a new name.
    copied = {}
    net_names = {}

    def reference(net, is_root=False):
        if net in leaves:
            return list(leaves[net])
        if net in reuse and not is_root:
            return ["net", reuse[net], "layout"]
        source, pin = driver[net]
        if source not in copied:
            copied[source] = None
            cell = liberty[instances[source]["master"]]
            connections = []
            for input_pin, input_net in sorted(instances[source]["pins"].items()):
                if input_net is None:
                    continue
                if cell["pins"][input_pin] == "output":
                    if input_net not in net_names:
                        net_names[input_net] = f"{arguments.prefix}_net_{len(net_names)}"
                    connections.append([input_pin, "net", net_names[input_net]])
                else:
                    connections.append([input_pin] + reference(input_net))
            copied[source] = connections
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
        return ["net", net_names[net]]

    root_list = []
    for register, net in roots.items():
        if net in reuse:
            root_list.append([register, "D", "net", reuse[net], "layout"])
        else:
            root_list.append([register, "D"] + reference(net, True))

    # TCL
    names = {source: f"{arguments.prefix}_{index}" for index, source in enumerate(copied)}
    with open(arguments.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_cone.py from {arguments.netlist}\n")
        handle.write("set eco_cells {\n")
        for source, connections in copied.items():
            pins = " ".join("{" + " ".join(tcl_word(part) for part in connection) + "}"
                            for connection in connections)
            handle.write(f"  {{{names[source]} {instances[source]['master']} {tcl_word(source)} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_roots {\n")
        for root in root_list:
            handle.write("  {" + " ".join(tcl_word(part) for part in root) + "}\n")
        handle.write("}\n")

    masters = Counter(instances[source]["master"] for source in copied)
    print(f"{len(cone)} cells in the cones of {len(roots)} registers, {len(leaves)} leaf nets, {len(copied)} copied")
    for master, count in sorted(masters.items()):
        print(f"  {count:3d} {master}")
    for root in root_list:
        print("  root " + " ".join(root))
    for source, connections in copied.items():
        for connection in connections:
            if connection[-1] == "layout":
                print(f"  {names[source]}/{connection[0]} takes the layout's net {connection[2]}")


if __name__ == "__main__":
    sys.exit(main())

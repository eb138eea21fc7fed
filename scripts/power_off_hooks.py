#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clamps  # noqa: E402

PARTITIONS = 6
PARTITION_CELL = "cluster"
TOP_CELL = "yamuna_ic"
SRAM_CELL = re.compile(r"^fakeram_(\d+)x(\d+)$")
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
CLAMP_NAME = re.compile(r"^u_clamp_(\d+)\.g_bit\[(\d+)\]\.u_and$")
BUFFER_NAME = re.compile(r"^u_fetch_(in|out)_buffer_\d+\.")
SCAN_PORTS = ("clk", "scan_en", "scan_in")
SHIFT_MARGIN = 2


class HookError(Exception):
    pass


# KIT CELLS
# A kit register keeps its state in the output of a sequential primitive. Its output pin shows that state,
# but for a clock gate, whose output shows it only while the clock is high.
class StateCell:
    def __init__(self, pin, gated):
        self.pin = pin
        self.gated = gated


def read_state_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            body = module.group(2)
            states = [match.group(2) for match in
                      re.finditer(r"^\s*(altos_(?:dff|latch)\w*)\s*\(\s*(\w+)\s*,\s*notifier\b", body, re.M)
                      if not match.group(1).endswith("_err")]
            if not states:
                continue
            if len(states) > 1:
                raise HookError(f"cell {module.group(1)} has {len(states)} state primitives")
            outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
            if len(outputs) != 1:
                raise HookError(f"cell {module.group(1)} has {len(outputs)} outputs")
            direct = re.search(rf"^\s*buf\s*\(\s*{outputs[0]}\s*,\s*{states[0]}\s*\)", body, re.M)
            cells[check_clamps.kit_base_name(module.group(1))] = StateCell(outputs[0], not direct)
    if not cells:
        raise HookError("no register cells found in the cell models")
    return cells


# A bound module reaches its target's signals upward, through the target's module name. The elaborated
# RTL names a register by its hierarchical path, the netlist by an escaped flat name.
def path_of(name, form, scope):
    return f"{scope}.{name}" if form == "rtl" else f"{scope}.\\{name} "


# Enumerated types need a cast before an unknown can be forced onto them
def read_enum_variables(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for type_name in re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text):
            for declaration in re.findall(rf"\b{type_name}\s+([^;]+);", text):
                names.update(re.findall(r"(?:^|,)\s*(\w+)", declaration))
    return names


# ELABORATED RTL
# The synthesis tool's elaborated form is one flat module in which each register is a reg that is written
# in a block on a clock edge.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|<=|>=|==|!=|&&|\|\||\S")


class Register:
    def __init__(self, name, width, words):
        self.name = name
        self.width = width
        self.words = words     # 0 for a vector

    def bits(self):
        return self.width * max(self.words, 1)


def read_elaborated(path):
    with open(path) as handle:
        tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S))
    declared = {}
    written = set()
    cells = []
    ports = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("reg", "input", "output") and tokens[position - 1] in (";", ")"):
            width = 1
            cursor = position + 1
            if tokens[cursor] == "[":
                width = abs(int(tokens[cursor + 1]) - int(tokens[cursor + 3])) + 1
                cursor += 5
            name = tokens[cursor].lstrip("\\")
            words = 0
            if tokens[cursor + 1] == "[":
                words = abs(int(tokens[cursor + 2]) - int(tokens[cursor + 4])) + 1
            if token == "reg":
                declared[name] = (width, words)
            else:
                ports[name] = token
        elif token == "always" and tokens[position + 2] == "(" and tokens[position + 3] in ("posedge", "negedge"):
            cursor = tokens.index("begin", position)
            depth = 0
            while True:
                value = tokens[cursor]
                depth += {"begin": 1, "case": 1, "end": -1, "endcase": -1}.get(value, 0)
                if depth == 0:
                    break
                if value == "<=":
                    # Walk back over the target's index to its name, which must start a statement
                    back = cursor - 1
                    while tokens[back] == "]":
                        level = 0
                        while True:
                            level += {"]": 1, "[": -1}.get(tokens[back], 0)
                            back -= 1
                            if level == 0:
                                break
                    if tokens[back - 1] in (";", "begin", "else", ")", ":", "end"):
                        written.add(tokens[back].lstrip("\\"))
                cursor += 1
            position = cursor
        elif (KIT_CELL.match(token) or SRAM_CELL.match(token)) and tokens[position + 1].startswith("\\") \
                and tokens[position + 2] == "(":
            cells.append((token, tokens[position + 1].lstrip("\\")))
        position += 1

    # An element of an unpacked array that is written at a constant index is a register of its own,
    # named name[index]
    registers = []
    for name in sorted(written):
        if name not in declared:
            raise HookError(f"{path}: {name} is written at a clock edge but not declared")
        registers.append(Register(name, *declared[name]))
    return registers, cells, ports


# NETLIST
def read_gates(path, top):
    modules = check_clamps.read_netlist(path)
    if top not in modules:
        raise HookError(f"no module {top} in {path}")
    module = modules[top]
    cells = [(cell, name) for cell, name, pins in module.instances]
    ports = dict(module.directions)
    return module, cells, ports


# The scan flush drives the partition's clock, scan enable and scan inputs behind their input buffers, so
# that the force stays inside the partition.
def scan_buffers(module):
    loads = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((cell, name, pin))
    buffers = {}
    for port in SCAN_PORTS:
        for bit in check_clamps.bits_of(port, module.ranges):
            found = loads.get(bit, [])
            if len(found) != 1 or not check_clamps.BUFFER_CELL.match(found[0][0]) or found[0][2] != "A":
                raise HookError(f"partition port {bit} does not drive exactly one buffer")
            buffers[bit] = found[0][1]
    return buffers


def chain_length(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["chain", "position"]:
            raise HookError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                lengths[fields[0]] = lengths.get(fields[0], 0) + 1
    if not lengths:
        raise HookError(f"{path}: no scan chain")
    return max(lengths.values())


def in_domain(name, elements):
    return name in elements or any(check_clamps.under(name, element) for element in elements)


def split_cells(cells, state_cells):
    state = []
    srams = []
    for cell, name in cells:
        base = check_clamps.kit_base_name(cell)
        if base in state_cells:
            state.append((name, state_cells[base]))
        elif SRAM_CELL.match(cell):
            srams.append((name, cell))
    return state, srams


# GENERATED TEXT
def force_unknown(register, path, enums):
    if register.words:
        return f"force {path} = '{{default: 'x}};"
    if re.sub(r"\[\d+\]$", "", register.name).split(".")[-1] in enums:
        return f"force {path} = type({path})'('x);"
    return f"force {path} = 'x;"


def bit_test(register, path, action):
    if not register.words:
        return action.format(path)
    return f"begin logic [{register.bits() - 1}:0] bits; bits = {{>>{{{path}}}}}; {action.format('bits')} end"


def partition_module(form, registers, state, srams, outputs, enums, buffers, shifts):
    scope = PARTITION_CELL
    flops = [(name, cell) for name, cell in state if not cell.gated]
    lines = ["module partition_supply;", ""]
    lines.append(f"  localparam int REGISTERS = {len(registers) + len(state)};")
    lines.append(f"  localparam int REGISTER_BITS = {sum(r.bits() for r in registers) + len(state)};")
    lines.append(f"  localparam int SRAMS = {len(srams)};")
    lines.append("")

    lines.append("  // SUPPLY REMOVED")
    if form == "netlist":
        lines.append("  logic flush_clock;")
        lines.append("")
    lines.append("  task automatic remove();")
    for port in outputs:
        lines.append(f"    force {scope}.{port} = 'x;")
    for name, cell in srams:
        lines.append(f"    force {path_of(name, form, scope)}.mem = '{{default: 'x}};")
        lines.append(f"    force {path_of(name, form, scope)}.rd_out = 'x;")
    for register in registers:
        lines.append("    " + force_unknown(register, path_of(register.name, form, scope), enums))
    if form == "netlist":
        # Unknowns are shifted through every chain, so that each register's cell takes one on a clock edge
        # and keeps it until the design writes it again.
        clock, enable = buffers["clk"], buffers["scan_en"]
        inputs = [buffer for bit, buffer in buffers.items() if bit.startswith("scan_in")]
        lines.append(f"    flush_clock = 1'b0;")
        lines.append(f"    force {path_of(clock, form, scope)}.Y = flush_clock;")
        lines.append(f"    force {path_of(enable, form, scope)}.Y = 1'b1;")
        for buffer in inputs:
            lines.append(f"    force {path_of(buffer, form, scope)}.Y = 1'bx;")
        lines.append(f"    repeat ({shifts}) begin")
        lines.append("      #0.01 flush_clock = 1'b1;")
        lines.append("      #0.01 flush_clock = 1'b0;")
        lines.append("    end")
        for buffer in [clock, enable] + inputs:
            lines.append(f"    release {path_of(buffer, form, scope)}.Y;")
    lines.append("  endtask")
    lines.append("")

    lines.append("  // SUPPLY BACK, STATE UNKNOWN UNTIL WRITTEN")
    lines.append("  task automatic restore();")
    for port in outputs:
        lines.append(f"    release {scope}.{port};")
    for name, cell in srams:
        lines.append(f"    release {path_of(name, form, scope)}.mem;")
        lines.append(f"    release {path_of(name, form, scope)}.rd_out;")
    for register in registers:
        lines.append(f"    release {path_of(register.name, form, scope)};")
    lines.append("  endtask")
    lines.append("")

    # Clock gates are left out, since their output shows their state only while the clock runs
    lines.append("  // KNOWN BITS")
    lines.append("  function automatic longint known_state();")
    lines.append("    longint known;")
    lines.append("    known = 0;")
    for register in registers:
        lines.append("    " + bit_test(register, path_of(register.name, form, scope), "known += $countbits({}, '0, '1);"))
    for name, cell in flops:
        lines.append(f"    known += $countbits({path_of(name, form, scope)}.{cell.pin}, '0, '1);")
    for name, cell in srams:
        depth = int(SRAM_CELL.match(cell).group(1))
        lines.append(f"    for (int word = 0; word < {depth}; word++)")
        lines.append(f"      known += $countbits({path_of(name, form, scope)}.mem[word], '0, '1);")
        lines.append(f"    known += $countbits({path_of(name, form, scope)}.rd_out, '0, '1);")
    lines.append("    return known;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {PARTITION_CELL} partition_supply u_partition_supply();")
    return lines


def top_module(form, registers, state, buffers, switched_state, clamps):
    scope = TOP_CELL
    flops = [(name, cell) for name, cell in state if not cell.gated]
    gates = [(name, cell) for name, cell in state if cell.gated]
    lines = ["module top_power_view;", ""]
    lines.append(f"  localparam int REGISTERS = {len(registers) + len(flops)};")
    lines.append(f"  localparam int REGISTER_BITS = {sum(r.bits() for r in registers) + len(flops)};")
    lines.append(f"  localparam int CLOCK_GATES = {len(gates)};")
    lines.append(f"  localparam int BUFFERS = {len(buffers)};")
    lines.append(f"  localparam int SWITCHED_SPARES = {len(switched_state)};")
    lines.append(f"  localparam int CLAMPS = {len(clamps)};")
    lines.append("")

    # Outputs of the switched cells: the fetch-port buffers and the north strip's spare flops
    outputs = [f"{path_of(name, form, scope)}.Y" for name in buffers]
    outputs += [f"{path_of(name, form, scope)}.{cell.pin}" for name, cell in switched_state]
    lines.append("  // SWITCHED CELLS OF THE TOP")
    lines.append("  task automatic remove();")
    for output in outputs:
        lines.append(f"    force {output} = 1'bx;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic restore();")
    for output in outputs:
        lines.append(f"    release {output};")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic int known_switched();")
    lines.append("    int known;")
    lines.append("    known = 0;")
    for output in outputs:
        lines.append(f"    known += $countbits({output}, '0, '1);")
    lines.append("    return known;")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  // ALWAYS-ON REGISTERS")
    lines.append("  function automatic int unknown_registers(bit report);")
    lines.append("    int count;")
    lines.append("    bit bad;")
    lines.append("    count = 0;")
    tests = [(register.name, bit_test(register, path_of(register.name, form, scope), "bad = $isunknown({});"))
             for register in registers]
    tests += [(name, f"bad = $isunknown({path_of(name, form, scope)}.{cell.pin});") for name, cell in flops]
    for name, test in tests:
        lines.append(f"    {test}")
        lines.append(f"    if (bad) begin count++; if (report) $display(\"UNKNOWN register {name}\"); end")
    lines.append("    return count;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Called while the clock is high")
    lines.append("  function automatic int unknown_clock_gates(bit report);")
    lines.append("    int count;")
    lines.append("    count = 0;")
    for name, cell in gates:
        lines.append(f"    if ($isunknown({path_of(name, form, scope)}.{cell.pin})) begin count++; "
                     f"if (report) $display(\"UNKNOWN clock gate {name}\"); end")
    lines.append("    return count;")
    lines.append("  endfunction")
    lines.append("")

    # Pin A of a clamp is the partition output and pin B the enable, as the clamp check requires
    lines.append("  // CLAMPS")
    for function, pin in (("clamp_enables", "B"), ("clamp_inputs", "A")):
        lines.append(f"  function automatic logic [CLAMPS-1:0] {function}();")
        lines.append("    return {")
        pins = [f"      {path_of(name, form, scope)}.{pin}" for name, partition, port in reversed(clamps)]
        lines.append(",\n".join(pins))
        lines.append("    };")
        lines.append("  endfunction")
        lines.append("")
    lines.append("  function automatic logic [CLAMPS-1:0] scan_clamps();")
    lines.append("    return {" + ", ".join("1'b1" if port.startswith("scan_out") else "1'b0"
                                         for name, partition, port in reversed(clamps)) + "};")
    lines.append("  endfunction")
    lines.append("")
    for function, kind, column in (("clamp_partition", "int", 1), ("clamp_name", "string", 0)):
        lines.append(f"  function automatic {kind} {function}(int index);")
        lines.append("    case (index)")
        for index, clamp in enumerate(clamps):
            value = clamp[column] if column else f'"{clamp[0]}"'
            lines.append(f"      {index}: return {value};")
        lines.append(f"      default: return {'-1' if column else chr(34) * 2};")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {TOP_CELL} top_power_view u_top_power_view();")
    return lines


# The partition output behind each clamp, from the connections of the partition instance
def clamp_ports(instances):
    sources = {}
    for cell, name, pins in instances:
        if cell == PARTITION_CELL:
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    sources[bit] = f"{pin}[{index}]" if len(bits) > 1 else pin
    clamps = []
    for cell, name, pins in instances:
        match = CLAMP_NAME.match(name)
        if match:
            bits = pins.get("A", [])
            if len(bits) != 1 or bits[0] not in sources:
                raise HookError(f"clamp {name}: input A is not a partition output")
            clamps.append((name, int(match.group(1)), sources[bits[0]]))
    return clamps


# The elaborated RTL's instances that the clamp search needs are read as a netlist: its wires, the
# partitions and the clamp cells. Other cells, such as a clock gate whose enable is an expression, stay out.
def elaborated_instances(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    statements = re.findall(r"^\s*(?:wire\b[^;]*;|(?:cluster\s+\\?\S+|[A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL)\s+\\?u_clamp_\S+)"
                            r"\s*\(.*?\);)", text, re.S | re.M)
    netlist = "module elaborated;\n" + "\n".join(statement.strip() for statement in statements) + "\nendmodule\n"
    reader = check_clamps.Reader(check_clamps.tokenize(netlist))
    module = check_clamps.Module("elaborated")
    reader.expect("module")
    reader.name()
    reader.expect(";")
    while True:
        kind, value = reader.next()
        if value == "endmodule":
            break
        if value == "wire":
            check_clamps.read_declaration(reader, module, value)
        else:
            check_clamps.read_instance(reader, module, value)
    return module.instances


def main():
    parser = argparse.ArgumentParser(description="Write the power-off simulation's bound modules")
    parser.add_argument("--form", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--top", required=True, help="elaborated top with the partitions as boxes, or routed top")
    parser.add_argument("--partition", required=True, help="elaborated or routed partition")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's models of its register cells")
    parser.add_argument("--sources", nargs="*", default=[], help="RTL sources, for their enumerated types")
    parser.add_argument("--chains", help="scan chains of the routed partition")
    parser.add_argument("--upf", required=True, help="the top's UPF, whose switched domain gives the top's switched cells")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        state_cells = read_state_cells(arguments.cells)
        enums = read_enum_variables(arguments.sources)
        scan_inputs = {}
        shifts = 0
        if arguments.form == "rtl":
            top_registers, top_cells, top_ports = read_elaborated(arguments.top)
            registers, cells, ports = read_elaborated(arguments.partition)
            top_instances = elaborated_instances(arguments.top)
        else:
            if not arguments.chains:
                raise HookError("a netlist needs the partition's scan chains")
            module, top_cells, top_ports = read_gates(arguments.top, TOP_CELL)
            partition, cells, ports = read_gates(arguments.partition, PARTITION_CELL)
            top_registers = []
            registers = []
            top_instances = module.instances
            scan_inputs = scan_buffers(partition)
            shifts = chain_length(arguments.chains) + SHIFT_MARGIN
        domain_name, elements = check_clamps.read_switched_domain(arguments.upf)
        top_state, top_srams = split_cells(top_cells, state_cells)
        state, srams = split_cells(cells, state_cells)
        # The top's registers in the switched domain are the spare flops of the north strip, which the UPF
        # names. They lose their state with the supply, like the fetch-port buffers' outputs.
        switched_state = [(name, cell) for name, cell in top_state if in_domain(name, elements)]
        top_state = [(name, cell) for name, cell in top_state if (name, cell) not in switched_state]
        # The partitions' spare flops stand on no scan chain, so the flush cannot make them unknown with the
        # supply off. They drive nothing and take a tied input, and are left out of the partition's count.
        spares = [name for name, cell in state if name.startswith("spare_")]
        state = [(name, cell) for name, cell in state if not name.startswith("spare_")]
        clamps = clamp_ports(top_instances)
        buffers = [name for cell, name in top_cells if BUFFER_NAME.match(name)]
        outputs = [name for name, direction in ports.items() if direction == "output"]

        if top_srams:
            raise HookError(f"the top holds SRAMs: {', '.join(name for name, cell in top_srams[:3])}")
        for name, cell in switched_state:
            if not name.startswith("spare_") or cell.gated:
                raise HookError(f"register {name} of {domain_name} found in the top")
        for name in buffers:
            if not in_domain(name, elements):
                raise HookError(f"fetch-port buffer {name} is not in {domain_name} of {arguments.upf}")
        for label, items in (("partition registers", registers + state), ("partition SRAMs", srams),
                             ("partition outputs", outputs), ("always-on registers", top_registers + top_state),
                             ("fetch-port buffers", buffers), ("clamps", clamps)):
            if not items:
                raise HookError(f"no {label} found")
        partitions = {partition for name, partition, port in clamps}
        if partitions != set(range(PARTITIONS)):
            raise HookError(f"clamps found for partitions {sorted(partitions)} only")
    except (HookError, check_clamps.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    lines = [f"// Written by scripts/power_off_hooks.py from {arguments.top} and {arguments.partition}",
             "`timescale 1ns/1ps", "", f"`define POWER_OFF_CLAMPS {len(clamps)}", ""]
    lines += partition_module(arguments.form, registers, state, srams, outputs, enums, scan_inputs, shifts)
    lines.append("")
    lines += top_module(arguments.form, top_registers, top_state, buffers, switched_state, clamps)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    partition_bits = sum(register.bits() for register in registers) + len(state)
    top_bits = sum(register.bits() for register in top_registers) + len(top_state)
    print(f"HOOKS {arguments.form}: partition {len(registers) + len(state)} registers ({partition_bits} bits), "
          f"{len(srams)} SRAMs, {len(outputs)} outputs; top {len(top_registers) + len(top_state)} always-on "
          f"registers ({top_bits} bits), {len(buffers)} fetch-port buffers, {len(switched_state)} switched spare "
          f"flops, {len(clamps)} clamps; {len(spares)} partition spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

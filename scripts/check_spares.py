#!/usr/bin/env python3
import argparse
import math
import re
import sys

# Spare cells of a group and how many of each it must hold, by the cell's function in the kit's names
GROUP_MIX = [
    ("INV", re.compile(r"^INVx\d"), 4),
    ("NAND2", re.compile(r"^NAND2x\d"), 1),
    ("NOR2", re.compile(r"^NOR2x\d"), 1),
    ("AOI22", re.compile(r"^AOI22x\d"), 1),
    ("OAI22", re.compile(r"^OAI22x\d"), 1),
    ("AO22", re.compile(r"^AO22x\d"), 1),
    ("flop", re.compile(r"^DFFHQNx\d"), 1),
]
TIE_CELL = re.compile(r"^TIE(HI|LO)x")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_(g\d+)_\w+$")
FLOP_CLOCK = "CLK"


class ParseError(Exception):
    pass


# LIBRARY
def read_lef(path, cells):
    """Adds each macro of a LEF to cells: name -> (width, height, {pin: direction})."""
    name = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                cells[name] = [None, None, {}]
            elif name is None:
                continue
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: SIZE of {name} unreadable")
                cells[name][0] = float(words[1])
                cells[name][1] = float(words[3])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                cells[name][2][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                cells[name][2][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                if cells[name][0] is None:
                    raise ParseError(f"{path}: macro {name} has no SIZE")
                name = None


# LAYOUT
def statements(handle, first_line):
    """Yields the words of each statement of a DEF section, up to its END line."""
    words = []
    for line in handle:
        stripped = line.split()
        if stripped[:1] == ["END"] and not words:
            return
        words += stripped
        if words and words[-1] == ";":
            yield words
            words = []
    raise ParseError(f"section from line {first_line} has no END")


def read_def(path):
    units = None
    components = {}
    nets = {}
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, number):
                    if statement[0] != "-" or len(statement) < 3:
                        raise ParseError(f"{path}: component statement unreadable: {' '.join(statement[:6])}")
                    name, master = statement[1], statement[2]
                    location = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER") and statement[index + 1] == "(":
                            location = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    components[name] = (master, location)
            elif words[0] == "NETS":
                for statement in statements(handle, number):
                    if statement[0] != "-" or len(statement) < 2:
                        raise ParseError(f"{path}: net statement unreadable: {' '.join(statement[:6])}")
                    pins = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        if index + 3 >= len(statement) or statement[index + 3] != ")":
                            raise ParseError(f"{path}: connection of net {statement[1]} unreadable")
                        pins.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    nets[statement[1]] = pins
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise ParseError(f"{path}: no COMPONENTS")
    if not nets:
        raise ParseError(f"{path}: no NETS")
    return units, components, nets


def read_chains(path):
    names = set()
    with open(path) as handle:
        header = handle.readline().split("\t")
        if [word.strip() for word in header] != ["chain", "position", "instance"]:
            raise ParseError(f"{path}: header is not chain, position, instance")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ParseError(f"{path}:{number}: line unreadable")
            names.add(fields[2])
    if not names:
        raise ParseError(f"{path}: no chain entries")
    return names


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    return name.replace("\\", "")


def centre(component, cells, units):
    master, location = component
    width, height = cells[master][0], cells[master][1]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description="checks the spare cells of a placed or routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the kit's standard cells")
    parser.add_argument("--limit", type=float, required=True, help="farthest a logic cell may be from a full group, um")
    parser.add_argument("--chains", help="scan chains, as chain, position, instance")
    arguments = parser.parse_args()

    results = []

    def report(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)

    try:
        cells = {}
        for path in arguments.lef:
            read_lef(path, cells)
        units, components, nets = read_def(arguments.def_file)
        chained = read_chains(arguments.chains) if arguments.chains else None
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("SPARES CHECK FAIL")
        return 1

    # CELLS
    spares = {}
    ties = set()
    logic = []
    unplaced = []
    for name, component in components.items():
        master, location = component
        if master not in cells:
            continue
        if location is None:
            unplaced.append(name)
            continue
        if SPARE_NAME.match(name):
            if TIE_CELL.match(master):
                ties.add(name)
            else:
                spares[name] = component
        elif name.startswith("spare_"):
            report(False, f"spare {name} has no group in its name (spare_gN_KIND)")
        elif not PHYSICAL_CELL.match(master) and not TIE_CELL.match(master):
            logic.append(name)
    if unplaced:
        report(False, f"{len(unplaced)} standard cells unplaced, first {unplaced[0]}")
    if not spares:
        print(f"FAIL no spare cells in {arguments.def_file}")
        print("SPARES CHECK FAIL")
        return 1
    if not logic:
        print(f"FAIL no logic cells in {arguments.def_file}")
        print("SPARES CHECK FAIL")
        return 1

    # COUNT
    needed = math.ceil(0.01 * len(logic))
    area = sum(cells[master][0] * cells[master][1] for master, _ in spares.values())
    tie_area = sum(cells[components[name][0]][0] * cells[components[name][0]][1] for name in ties)
    report(len(spares) >= needed,
           f"{len(spares)} spare cells of {area:.4f} um2, {len(ties)} tie cells of {tie_area:.4f} um2, "
           f"for {len(logic)} logic cells (at least {needed}, 1%)")

    # MIX
    groups = {}
    for name in spares:
        groups.setdefault(SPARE_NAME.match(name).group(1), []).append(name)
    full = {}
    partial = []
    for group, members in sorted(groups.items(), key=lambda item: int(item[0][1:])):
        counts = {kind: 0 for kind, _, _ in GROUP_MIX}
        for name in members:
            master = components[name][0]
            kind = next((kind for kind, pattern, _ in GROUP_MIX if pattern.match(master)), None)
            if kind is None:
                report(False, f"spare {name} is a {master}, which no group holds")
            else:
                counts[kind] += 1
        missing = [f"{kind} ({counts[kind]} of {count})" for kind, _, count in GROUP_MIX if counts[kind] < count]
        if missing:
            partial.append(f"spare_{group} lacks {', '.join(missing)}")
        else:
            points = [centre(components[name], cells, units) for name in members]
            full[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    mix = ", ".join(f"{count} {kind}" for kind, _, count in GROUP_MIX)
    for text in partial[:5]:
        report(False, text)
    report(not partial, f"{len(full)} of {len(groups)} groups hold the full mix ({mix})")

    # DISTANCE
    worst = (0.0, None)
    far = 0
    if full:
        bucket_size = max(arguments.limit, 1.0)
        buckets = {}
        for group, (x, y) in full.items():
            buckets.setdefault((int(x // bucket_size), int(y // bucket_size)), []).append((x, y))
        for name in logic:
            x, y = centre(components[name], cells, units)
            column, row = int(x // bucket_size), int(y // bucket_size)
            nearest = math.inf
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for gx, gy in buckets.get((column + dx, row + dy), ()):
                        nearest = min(nearest, math.hypot(gx - x, gy - y))
            if nearest > arguments.limit:
                far += 1
                if math.isinf(nearest):
                    nearest = min(math.hypot(gx - x, gy - y) for gx, gy in full.values())
            if nearest > worst[0]:
                worst = (nearest, name)
    report(bool(full) and far == 0,
           f"{far} logic cells farther than {arguments.limit:g} um from a full group, "
           f"farthest {worst[0]:.1f} um ({plain(worst[1]) if worst[1] else 'none'})")

    # INPUTS AND OUTPUTS
    connected = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            connected[(inst, pin)] = net

    def drivers(net):
        found = []
        for inst, pin in nets[net]:
            if inst == "PIN":
                found.append(("PIN", pin))
            elif inst in components and components[inst][0] in cells:
                if cells[components[inst][0]][2].get(pin) == "OUTPUT":
                    found.append((inst, pin))
            else:
                found.append((inst, pin))
        return found

    floating = []
    untied = []
    loaded = []
    clock_nets = set()
    tied_clocks = 0
    flops = []
    for name, (master, _) in sorted(spares.items(), key=lambda item: natural_key(item[0])):
        for pin, direction in cells[master][2].items():
            if direction not in ("INPUT", "OUTPUT"):
                continue
            net = connected.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    loaded.append(f"{plain(name)}/{pin} drives {len(nets[net]) - 1} loads on {plain(net)}")
                continue
            if net is None:
                floating.append(f"{plain(name)}/{pin}")
                continue
            sources = drivers(net)
            tied = len(sources) == 1 and sources[0][0] in components and TIE_CELL.match(components[sources[0][0]][0])
            if pin == FLOP_CLOCK and GROUP_MIX[-1][1].match(master):
                if not sources:
                    untied.append(f"{plain(name)}/{pin} is on {plain(net)}, which nothing drives")
                elif tied:
                    tied_clocks += 1
                else:
                    clock_nets.add(plain(net))
                continue
            if not tied:
                described = ", ".join(plain(f"{inst}/{source}") for inst, source in sources) or "nothing"
                untied.append(f"{plain(name)}/{pin} is on {plain(net)}, driven by {described}")
        if GROUP_MIX[-1][1].match(master):
            flops.append(plain(name))
    for text in floating[:5]:
        report(False, f"spare input {text} is unconnected")
    for text in untied[:5]:
        report(False, f"spare input {text}")
    report(not floating and not untied,
           f"every spare input is held by a tie cell alone; {len(flops) - tied_clocks} flops are clocked from "
           f"{len(clock_nets)} clock nets, {tied_clocks} have their clock tied")
    for text in loaded[:5]:
        report(False, f"spare output {text}")
    report(not loaded, "no spare output has a load")

    # SCAN CHAINS
    if chained is not None:
        in_chains = sorted(name for name in (plain(name) for name in spares) if name in chained)
        report(not in_chains, f"no spare cell in the chains of {arguments.chains}"
               + (f" ({', '.join(in_chains[:5])})" if in_chains else ""))

    print(f"spare flops ({len(flops)}): {' '.join(flops)}")
    passed = all(results)
    print("SPARES CHECK PASS" if passed else "SPARES CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

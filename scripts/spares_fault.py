#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import check_spares


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def main():
    parser = argparse.ArgumentParser(description="writes copies of a DEF with one spare fault each, and prints "
                                     "each copy's name with the text that the check must report for it")
    parser.add_argument("def_file")
    parser.add_argument("folder")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the kit's standard cells")
    parser.add_argument("--limit", type=float, required=True, help="farthest a logic cell may be from a full group, um")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.readlines()
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    die = [int(word) for word in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
    component_start, component_end = section(lines, "COMPONENTS")
    net_start, net_end = section(lines, "NETS")

    # Spare groups and their places
    place = re.compile(r"^\s*- (spare_(g\d+)_(\w+)) (\S+) .*\( (-?\d+) (-?\d+) \)")
    groups = {}
    for index in range(component_start, component_end):
        found = place.match(lines[index])
        if found:
            groups.setdefault(found.group(2), []).append((index, found.group(1), found.group(3), int(found.group(5)), int(found.group(6))))
    if not groups:
        sys.exit(f"no spare groups in {arguments.def_file}")

    middle = sorted(groups, key=lambda group: int(group[1:]))[len(groups) // 2]
    os.makedirs(arguments.folder, exist_ok=True)

    def write(name, copy, says):
        if copy == lines:
            sys.exit(f"the fault {name} left the DEF unchanged")
        with open(os.path.join(arguments.folder, name + ".def"), "w") as handle:
            handle.writelines(copy)
        print(f"{name}\t{says}")

    # One group without its NAND2
    nand2 = next(member for member in groups[middle] if member[2] == "nand2")
    copy = list(lines)
    copy[nand2[0]] = ""
    pin = re.compile(r" \( " + re.escape(nand2[1]) + r" [A-Z0-9]+ \)")
    for index in range(net_start, net_end):
        copy[index] = pin.sub("", copy[index])
    write("without_nand2", copy, f"spare_{middle} lacks NAND2")

    # One spare input left floating
    inverter = next(member[1] for member in groups[middle] if member[2].startswith("inv"))
    connection = f" ( {inverter} A )"
    copy = list(lines)
    tie_line = next(index for index in range(net_start, net_end) if connection in lines[index])
    copy[tie_line] = lines[tie_line].replace(connection, "")
    write("floating_input", copy, f"spare input {inverter}/A is unconnected")

    # The same input on a logic net: the first net that a logic cell drives
    logic_line = next(index for index in range(net_start, net_end)
                      if lines[index].lstrip().startswith("- ") and "spare_" not in lines[index]
                      and "( PIN " not in lines[index] and lines[index].count("(") >= 2)
    copy[logic_line] = lines[logic_line].replace(" (", connection + " (", 1)
    write("logic_input", copy, f"spare input {inverter}/A is on")

    # Groups moved to the middle of the die
    # The count of spares can put groups closer than the distance rule needs, so that no single group is
    # missed. The group whose loss leaves a logic cell farthest is moved, with its nearest neighbours until
    # some logic cell is beyond the limit.
    cells = {}
    for path in arguments.lef:
        check_spares.read_lef(path, cells)
    _, components, _ = check_spares.read_def(arguments.def_file)
    centres = {}
    logic = []
    for name, component in components.items():
        master = component[0]
        if master not in cells or component[1] is None or check_spares.TIE_CELL.match(master):
            continue
        found = check_spares.SPARE_NAME.match(name)
        if found:
            centres.setdefault(found.group(1), []).append(check_spares.centre(component, cells, units))
        elif not check_spares.PHYSICAL_CELL.match(master) and not name.startswith("spare_"):
            logic.append(check_spares.centre(component, cells, units))
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in centres.items()}

    def farthest(moved):
        kept = [point for group, point in centres.items() if group not in moved]
        return max(min(math.hypot(gx - x, gy - y) for gx, gy in kept) for x, y in logic)

    def farthest_alone(group):
        return farthest({group})
    moved = [max(centres, key=farthest_alone)]
    while farthest(set(moved)) <= arguments.limit:
        first = centres[moved[0]]
        moved.append(min((group for group in centres if group not in moved),
                         key=lambda group: math.hypot(centres[group][0] - first[0], centres[group][1] - first[1])))
    copy = list(lines)
    for group in moved:
        for index, name, kind, x, y in groups[group]:
            shift_x = (die[0] + die[2]) // 2 - groups[group][0][3]
            shift_y = (die[1] + die[3]) // 2 - groups[group][0][4]
            copy[index] = lines[index].replace(f"( {x} {y} )", f"( {x + shift_x} {y + shift_y} )")
    write("moved_group", copy, "logic cells farther than")
    print(f"moved {' '.join('spare_' + group for group in moved)}, farthest cell {farthest(set(moved)):.1f} um "
          f"from the groups left", file=sys.stderr)

    # No spares at all
    copy = list(lines)
    spare_pin = re.compile(r" \( spare_\w+ [A-Z0-9]+ \)")
    for members in groups.values():
        for member in members:
            copy[member[0]] = ""
    for index in range(net_start, net_end):
        if lines[index].lstrip().startswith("- spare_"):
            copy[index] = lines[index].replace("- spare_", "- unused_spare_", 1)
        copy[index] = spare_pin.sub("", copy[index])
    write("no_spares", copy, "no spare cells in")

    # A copy cut short inside its nets
    write("cut_short", lines[:(net_start + net_end) // 2], "cannot read the inputs")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy of a Liberty file with the delay tables of one pin's first timing arc scaled")
parser.add_argument("liberty")
parser.add_argument("pin")
parser.add_argument("factor", type=float)
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.liberty) as handle:
    lines = handle.readlines()

pin_pattern = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)\s*\{{')
state = "pin"
depth = 0
table = False
scaled = 0
for index, line in enumerate(lines):
    if state == "pin":
        if pin_pattern.match(line):
            state = "timing"
        continue
    if state == "timing":
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            state = "arc"
            depth = 1
        continue
    if state == "arc":
        if re.match(r"^\s*cell_(rise|fall)\s*\(", line):
            table = True
        elif re.match(r"^\s*(\w+\s*\(.*\{|\})\s*$", line):
            table = False
        if table and ("values" in line or re.match(r'^\s*"', line)):
            def scale(match):
                return ",".join(f"{float(value) * arguments.factor:.2f}" for value in match.group(1).split(","))
            new = re.sub(r'"([-0-9.,e ]+)"', lambda match: '"' + scale(match) + '"', line)
            if new != line:
                lines[index] = new
                scaled += 1
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break

if scaled == 0:
    sys.exit(f"FAIL no delay table of pin {arguments.pin} found in {arguments.liberty}")
with open(arguments.output, "w") as handle:
    handle.writelines(lines)
print(f"{scaled} rows of the first arc of {arguments.pin} scaled by {arguments.factor} in {arguments.output}")

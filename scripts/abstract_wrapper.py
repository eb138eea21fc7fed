#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Wrapper that drives every port of a block's timing view from a port of its own")
parser.add_argument("netlist", help="routed netlist whose module gives the ports")
parser.add_argument("module")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()
start = re.search(rf"^module\s+{re.escape(arguments.module)}\s*\(", text, re.M)
if not start:
    sys.exit(f"FAIL no module {arguments.module} in {arguments.netlist}")
end = text.index("endmodule", start.end())
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text[start.end():end], re.M)
if not declarations:
    sys.exit(f"FAIL no port declarations in module {arguments.module}")

names = [name for direction, span, name in declarations]
lines = [f"module {arguments.module}_wrapper ({', '.join(names)});"]
lines += [f" {direction} {span}{name};" for direction, span, name in declarations]
lines.append(f" {arguments.module} u_block ({', '.join(f'.{name}({name})' for name in names)});")
lines.append("endmodule")
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{len(names)} ports of {arguments.module} in {arguments.output}")

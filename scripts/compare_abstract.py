#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path):
    slacks = {}
    credited = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("# credited "):
                group, setup, hold = line[len("# credited "):].rstrip("\n").split("\t")
                credited[group] = {"setup": setup, "hold": hold}
                continue
            if line.startswith("#") or not line.strip():
                continue
            group, setup, hold = line.rstrip("\n").split("\t")
            slacks[group] = {"setup": setup, "hold": hold}
    if not slacks:
        raise ValueError(f"no port group in {path}")
    return slacks, credited


parser = argparse.ArgumentParser(description="Worst slack of each port group, timing view against routed netlist")
parser.add_argument("--level", required=True)
parser.add_argument("--margin", type=float, required=True, help="largest difference allowed, in ps")
parser.add_argument("--report", required=True)
parser.add_argument("--unchecked", action="append", default=[], metavar="GROUP=REASON",
                    help="a port group that the view cannot time as the netlist does, and why")
parser.add_argument("cases", nargs="+", help="CORNER:NETLIST_SLACKS:ABSTRACT_SLACKS")
arguments = parser.parse_args()

unchecked = dict(entry.split("=", 1) for entry in arguments.unchecked)
used = set()
rows = []
failures = 0
try:
    for case in arguments.cases:
        corner, netlist_path, abstract_path = case.split(":")
        netlist, credited = read_slacks(netlist_path)
        abstract, _ = read_slacks(abstract_path)
        for group in sorted(set(netlist) | set(abstract)):
            for check in ("setup", "hold"):
                by_netlist = netlist.get(group, {}).get(check, "missing")
                by_abstract = abstract.get(group, {}).get(check, "missing")
                with_credit = credited.get(group, {}).get(check, "")
                if group in unchecked:
                    used.add(group)
                    verdict, shown = "not compared", "n/a"
                elif by_netlist == by_abstract == "none":
                    verdict, shown = "no path in either", "n/a"
                else:
                    try:
                        difference = float(by_abstract) - float(by_netlist)
                        verdict = "ok" if abs(difference) <= arguments.margin else "OVER"
                        shown = f"{difference:+.1f}"
                    except ValueError:
                        verdict, shown = "OVER", "n/a"
                failures += verdict == "OVER"
                rows.append((corner, group, check, by_netlist, with_credit, by_abstract, shown, verdict))
except (OSError, ValueError) as error:
    print(f"ABSTRACT FAIL {arguments.level}: {error}")
    sys.exit(1)
for group in sorted(set(unchecked) - used):
    print(f"ABSTRACT FAIL {arguments.level}: unchecked group '{group}' has no figure, remove it from the list")
    failures += 1

lines = [f"{'corner':8} {'group':18} {'check':6} {'netlist':>9} {'credited':>9} {'view':>9} {'view-netlist':>12}  verdict"]
lines += [f"{corner:8} {group:18} {check:6} {a:>9} {c:>9} {b:>9} {d:>12}  {v}"
          for corner, group, check, a, c, b, d, v in rows]
lines += [f"not compared: {group}, {reason}" for group, reason in sorted(unchecked.items())]
compared = [row for row in rows if row[6] != "n/a"]
worst = max((abs(float(row[6])) for row in compared), default=0.0)
verdict = "PASS" if not failures else "FAIL"
lines.append(f"ABSTRACT {verdict} {arguments.level}: {len(compared)} figures compared, {failures} over the margin of "
             f"{arguments.margin:.1f} ps, largest difference {worst:.1f} ps")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)

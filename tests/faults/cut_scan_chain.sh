#!/bin/bash
set -euo pipefail

# Cuts the scan input of the middle flop of chain 5 in the routed netlist of a level, in place
level=${1:?level}
netlist=build/$level/6_final.v
scripts/scan_fault.sh "$netlist" "build/$level/scan_chains.tsv" "$netlist.cut" 5
mv "$netlist.cut" "$netlist"

#!/bin/bash
set -euo pipefail

netlist=${1:?top netlist}
folder=${2:?build folder}
clamp='u_clamp_2.g_bit[0].u_and'
faulty=$folder/clamp_fault.v

scripts/remove_clamp.sh "$netlist" "$clamp" "$faulty"

# The check must fail on the faulty copy
if python3 scripts/check_clamps.py "$faulty"; then
    echo "FAULT FAIL the clamp check passed a netlist without $clamp"
    exit 1
fi
echo "FAULT PASS the clamp check failed on $faulty"

#!/bin/bash
set -euo pipefail

netlist=${1:?netlist}
table=${2:?chain table}
faulty=${3:?faulty netlist}
chain=${4:-5}
mkdir -p "$(dirname "$faulty")"

# The flop in the middle of the chain
flop=$(awk -F'\t' -v chain="$chain" '
    NR > 1 && $1 == chain { names[$2] = $3; count++ }
    END { if (count) print names[int(count / 2)] }
' "$table")
if [[ -z $flop ]]; then
    echo "FAULT FAIL chain $chain not found in $table"
    exit 1
fi

# Leave its scan input unconnected
awk -v flop="$flop" '
    BEGIN { name = "\\" flop }
    !inside && $2 == name { inside = 1 }
    inside && sub(/\.SI\([^)]*\)/, ".SI()") { cut = 1 }
    inside && /\)[ \t]*;/ { inside = 0 }
    { print }
    END { if (!cut) exit 1 }
' "$netlist" > "$faulty" || { echo "FAULT FAIL no scan input of $flop in $netlist"; exit 1; }
echo "scan input of $flop in chain $chain cut in $faulty"

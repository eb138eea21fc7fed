#!/bin/bash
set -euo pipefail

netlist=${1:?top netlist}
clamp=${2:?clamp instance}
faulty=${3:?netlist to write}
mkdir -p "$(dirname "$faulty")"

# Remove one clamp and wire its input straight to its output
awk -v clamp="$clamp" '
    BEGIN { name = "\\" clamp }
    !inside && $2 == name { inside = 1; text = "" }
    inside {
        text = text " " $0
        if (text ~ /\)[ \t]*;/) {
            inside = 0
            removed = 1
            output = text; sub(/.*\.Y\(/, "", output); sub(/\).*/, "", output)
            input = text; sub(/.*\.A\(/, "", input); sub(/\).*/, "", input)
        }
        next
    }
    /^endmodule/ && removed && !written { print "  assign " output " = " input ";"; written = 1 }
    { print }
    END { if (!written) exit 1 }
' "$netlist" > "$faulty" || { echo "FAULT FAIL clamp $clamp not found in $netlist"; exit 1; }

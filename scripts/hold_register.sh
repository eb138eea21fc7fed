#!/bin/bash
set -euo pipefail

netlist=${1:?netlist}
register=${2:?start of the register instance name}
faulty=${3:?netlist to write}
mkdir -p "$(dirname "$faulty")"

# Feed one register its own value, so that neither a reset nor a write changes it
awk -v register="$register" '
    BEGIN { name = "\\" register }
    !inside && index($2, name) == 1 { inside = 1; text = ""; found++ }
    inside {
        text = text "\n" $0
        if ($0 ~ /\)[ \t]*;/) {
            inside = 0
            state = text; sub(/.*\.QN\(/, "", state); sub(/\).*/, "", state)
            sub(/\.D\([^)]*\)/, ".D(~" state ")", text)
            print substr(text, 2)
        }
        next
    }
    { print }
    END { if (found != 1) exit 1 }
' "$netlist" > "$faulty" || { echo "FAULT FAIL register $register not found once in $netlist"; exit 1; }

#!/bin/bash
set -euo pipefail

dump=${1:?VCD to cut}
faulty=${2:?VCD to write}
share=${3:?keep one signal in this many}
mkdir -p "$(dirname "$faulty")"

# Keep one signal in every share, and only the value changes of the signals kept
awk -v share="$share" '
    $1 == "$var" { if (count++ % share) { dropped[$4] = 1; next } kept++ }
    /^[01xzXZ]/ && (substr($0, 2) in dropped) { next }
    /^[bBrR]/ && ($2 in dropped) { next }
    { print }
    END { if (!kept || kept == count) exit 1 }
' "$dump" > "$faulty" || { echo "FAULT FAIL no signal of $dump could be cut"; exit 1; }

#!/bin/bash
set -euo pipefail

# Puts ECO 1's layout in place of ECO 2's, in the build folder
for file in 6_final.def 6_final.v; do
    cp build/yamuna_ic_eco1/$file build/yamuna_ic_eco2/$file
done

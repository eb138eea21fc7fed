#!/bin/bash
set -euo pipefail

# Removes the clamp of u_cluster_2's miss_valid from the routed top, in place
netlist=build/yamuna_ic/6_final.v
scripts/remove_clamp.sh "$netlist" 'u_clamp_2.g_bit[0].u_and' "$netlist.unclamped"
mv "$netlist.unclamped" "$netlist"

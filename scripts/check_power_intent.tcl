source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/power_intent.tcl

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# SUPPLY PINS AGAINST THE UPF
set mismatches [check_supply_pins [read_power_intent $::env(UPF_FILE)]]
if {$mismatches} {
  puts "POWER INTENT FAIL $mismatches supply pins of $::env(DEF) disagree with $::env(UPF_FILE)"
  exit 1
}
puts "POWER INTENT PASS every logic cell of $::env(DEF) is on its domain's supply in $::env(UPF_FILE)"

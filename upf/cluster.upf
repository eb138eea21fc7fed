upf_version 2.1
set_design_top cluster

# DOMAIN
# The partition is a single domain, SRAMs included. Its parent switches the supply as a whole: at the top
# the partition's VDD is the switched rail VDD_HPU, and every output that reaches always-on logic is
# clamped there, outside the partition.
create_power_domain PD_CLUSTER -include_scope

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VSS

create_supply_net VDD -domain PD_CLUSTER
create_supply_net VSS -domain PD_CLUSTER

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_CLUSTER -primary_power_net VDD -primary_ground_net VSS

# SUPPLY STATES
add_port_state VDD -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst cluster_pst -supplies {VDD VSS}
add_pst_state CLUSTER_ON -pst cluster_pst -state {ON GND}
add_pst_state CLUSTER_OFF -pst cluster_pst -state {OFF GND}

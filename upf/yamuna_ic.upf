upf_version 2.1
set_design_top yamuna_ic

# DOMAINS
# The six partitions and the fetch port buffers of the north strip form the switched domain. The package
# regulator switches its supply, so the die holds no power switch.
# The layout adds spare groups 22 to 43 in the north strip, on its VDD_HPU rows. They are named here, cell
# by cell, since they stand in no module of the RTL.
create_power_domain PD_TOP -include_scope
create_power_domain PD_HPU -elements {
  u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_cluster_4 u_cluster_5
  u_fetch_in_buffer_0 u_fetch_in_buffer_1 u_fetch_in_buffer_2
  u_fetch_in_buffer_3 u_fetch_in_buffer_4 u_fetch_in_buffer_5
  u_fetch_out_buffer_0 u_fetch_out_buffer_1 u_fetch_out_buffer_2
  u_fetch_out_buffer_3 u_fetch_out_buffer_4 u_fetch_out_buffer_5
  spare_g22_tielo spare_g22_inv0 spare_g22_inv1 spare_g22_nor2 spare_g22_oai22 spare_g22_flop
  spare_g22_ao22 spare_g22_aoi22 spare_g22_nand2 spare_g22_inv2 spare_g22_inv3 spare_g22_tiehi
  spare_g23_tielo spare_g23_inv0 spare_g23_inv1 spare_g23_nor2 spare_g23_oai22 spare_g23_flop
  spare_g23_ao22 spare_g23_aoi22 spare_g23_nand2 spare_g23_inv2 spare_g23_inv3 spare_g23_tiehi
  spare_g24_tielo spare_g24_inv0 spare_g24_inv1 spare_g24_nor2 spare_g24_oai22 spare_g24_flop
  spare_g24_ao22 spare_g24_aoi22 spare_g24_nand2 spare_g24_inv2 spare_g24_inv3 spare_g24_tiehi
  spare_g25_tielo spare_g25_inv0 spare_g25_inv1 spare_g25_nor2 spare_g25_oai22 spare_g25_flop
  spare_g25_ao22 spare_g25_aoi22 spare_g25_nand2 spare_g25_inv2 spare_g25_inv3 spare_g25_tiehi
  spare_g26_tielo spare_g26_inv0 spare_g26_inv1 spare_g26_nor2 spare_g26_oai22 spare_g26_flop
  spare_g26_ao22 spare_g26_aoi22 spare_g26_nand2 spare_g26_inv2 spare_g26_inv3 spare_g26_tiehi
  spare_g27_tielo spare_g27_inv0 spare_g27_inv1 spare_g27_nor2 spare_g27_oai22 spare_g27_flop
  spare_g27_ao22 spare_g27_aoi22 spare_g27_nand2 spare_g27_inv2 spare_g27_inv3 spare_g27_tiehi
  spare_g28_tielo spare_g28_inv0 spare_g28_inv1 spare_g28_nor2 spare_g28_oai22 spare_g28_flop
  spare_g28_ao22 spare_g28_aoi22 spare_g28_nand2 spare_g28_inv2 spare_g28_inv3 spare_g28_tiehi
  spare_g29_tielo spare_g29_inv0 spare_g29_inv1 spare_g29_nor2 spare_g29_oai22 spare_g29_flop
  spare_g29_ao22 spare_g29_aoi22 spare_g29_nand2 spare_g29_inv2 spare_g29_inv3 spare_g29_tiehi
  spare_g30_tielo spare_g30_inv0 spare_g30_inv1 spare_g30_nor2 spare_g30_oai22 spare_g30_flop
  spare_g30_ao22 spare_g30_aoi22 spare_g30_nand2 spare_g30_inv2 spare_g30_inv3 spare_g30_tiehi
  spare_g31_tielo spare_g31_inv0 spare_g31_inv1 spare_g31_nor2 spare_g31_oai22 spare_g31_flop
  spare_g31_ao22 spare_g31_aoi22 spare_g31_nand2 spare_g31_inv2 spare_g31_inv3 spare_g31_tiehi
  spare_g32_tielo spare_g32_inv0 spare_g32_inv1 spare_g32_nor2 spare_g32_oai22 spare_g32_flop
  spare_g32_ao22 spare_g32_aoi22 spare_g32_nand2 spare_g32_inv2 spare_g32_inv3 spare_g32_tiehi
  spare_g33_tielo spare_g33_inv0 spare_g33_inv1 spare_g33_nor2 spare_g33_oai22 spare_g33_flop
  spare_g33_ao22 spare_g33_aoi22 spare_g33_nand2 spare_g33_inv2 spare_g33_inv3 spare_g33_tiehi
  spare_g34_tielo spare_g34_inv0 spare_g34_inv1 spare_g34_nor2 spare_g34_oai22 spare_g34_flop
  spare_g34_ao22 spare_g34_aoi22 spare_g34_nand2 spare_g34_inv2 spare_g34_inv3 spare_g34_tiehi
  spare_g35_tielo spare_g35_inv0 spare_g35_inv1 spare_g35_nor2 spare_g35_oai22 spare_g35_flop
  spare_g35_ao22 spare_g35_aoi22 spare_g35_nand2 spare_g35_inv2 spare_g35_inv3 spare_g35_tiehi
  spare_g36_tielo spare_g36_inv0 spare_g36_inv1 spare_g36_nor2 spare_g36_oai22 spare_g36_flop
  spare_g36_ao22 spare_g36_aoi22 spare_g36_nand2 spare_g36_inv2 spare_g36_inv3 spare_g36_tiehi
  spare_g37_tielo spare_g37_inv0 spare_g37_inv1 spare_g37_nor2 spare_g37_oai22 spare_g37_flop
  spare_g37_ao22 spare_g37_aoi22 spare_g37_nand2 spare_g37_inv2 spare_g37_inv3 spare_g37_tiehi
  spare_g38_tielo spare_g38_inv0 spare_g38_inv1 spare_g38_nor2 spare_g38_oai22 spare_g38_flop
  spare_g38_ao22 spare_g38_aoi22 spare_g38_nand2 spare_g38_inv2 spare_g38_inv3 spare_g38_tiehi
  spare_g39_tielo spare_g39_inv0 spare_g39_inv1 spare_g39_nor2 spare_g39_oai22 spare_g39_flop
  spare_g39_ao22 spare_g39_aoi22 spare_g39_nand2 spare_g39_inv2 spare_g39_inv3 spare_g39_tiehi
  spare_g40_tielo spare_g40_inv0 spare_g40_inv1 spare_g40_nor2 spare_g40_oai22 spare_g40_flop
  spare_g40_ao22 spare_g40_aoi22 spare_g40_nand2 spare_g40_inv2 spare_g40_inv3 spare_g40_tiehi
  spare_g41_tielo spare_g41_inv0 spare_g41_inv1 spare_g41_nor2 spare_g41_oai22 spare_g41_flop
  spare_g41_ao22 spare_g41_aoi22 spare_g41_nand2 spare_g41_inv2 spare_g41_inv3 spare_g41_tiehi
  spare_g42_tielo spare_g42_inv0 spare_g42_inv1 spare_g42_nor2 spare_g42_oai22 spare_g42_flop
  spare_g42_ao22 spare_g42_aoi22 spare_g42_nand2 spare_g42_inv2 spare_g42_inv3 spare_g42_tiehi
  spare_g43_tielo spare_g43_inv0 spare_g43_inv1 spare_g43_nor2 spare_g43_oai22 spare_g43_flop
  spare_g43_ao22 spare_g43_aoi22 spare_g43_nand2 spare_g43_inv2 spare_g43_inv3 spare_g43_tiehi
}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_HPU
create_supply_port VSS

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_HPU -domain PD_HPU
create_supply_net VSS -domain PD_HPU -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_HPU -ports VDD_HPU
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_HPU -primary_power_net VDD_HPU -primary_ground_net VSS

# The partition's own supply pin is named VDD; at the top it is the switched rail.
connect_supply_net VDD_HPU -ports {
  u_cluster_0/VDD u_cluster_1/VDD u_cluster_2/VDD u_cluster_3/VDD u_cluster_4/VDD u_cluster_5/VDD
}
connect_supply_net VSS -ports {
  u_cluster_0/VSS u_cluster_1/VSS u_cluster_2/VSS u_cluster_3/VSS u_cluster_4/VSS u_cluster_5/VSS
}

# SUPPLY STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_HPU -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst yamuna_ic_pst -supplies {VDD VDD_HPU VSS}
add_pst_state HPU_ON -pst yamuna_ic_pst -state {ON ON GND}
add_pst_state HPU_OFF -pst yamuna_ic_pst -state {ON OFF GND}

# ISOLATION
# ASAP7 has no isolation cell. Every partition output that reaches top logic (miss_*, inval_done,
# status_idle, scan_out) passes an AND gate of the design itself, u_clamp_0 to u_clamp_5 in PD_TOP, whose
# enable the power sequencer holds low while VDD_HPU is off. The fetch ports run between two switched
# domains (the partitions and the core array) and are not clamped.
set_isolation hpu_outputs -domain PD_HPU -applies_to outputs -no_isolation

# LEVEL SHIFTING
# Both domains run at the same voltage.
set_level_shifter hpu_same_voltage -domain PD_HPU -applies_to both -no_shift

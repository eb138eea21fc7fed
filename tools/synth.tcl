lassign $argv out file_list top sdc
set lib_dir $out/lib

# LIBRARIES
# Low Vt first, so that flops take LVT; SLVT stays out of synthesis and is left to timing repair.
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
    }
}
# SRAMs, and at the top the hardened partition, as library cells
foreach macro [lsort [glob -nocomplain $lib_dir/fakeram_*.lib $lib_dir/cluster.lib]] {
    read_liberty $macro
}

# Flops without a scan twin, scan flops (swapped in after the floorplan) and the kit's slow tiny cells
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir] || [regexp {^-I(.+)$} $line -> dir]} {
        lappend includes {*}[split [string trimright $dir +] +]
        continue
    }
    lappend sources $line
}
close $handle

set_thread_count 4
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

set include_args {}
foreach dir $includes {
    lappend include_args -include $dir
}
read_rtl -top $top {*}$include_args {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl

# CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_R

# BUILD
file mkdir $out/1_synth_stages
synthesize -stages $out/1_synth_stages
write_hints $out/1_synth_stages

report_results > $out/1_synth_results.txt
report_cell_usage -flat > $out/1_synth_cells.txt
report_estimate > $out/1_synth_estimate.txt
report_checks -path_count 20 > $out/1_synth_paths.txt
write_netlist $out/1_synth.v

source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set started [clock seconds]

set corners $::env(VT_CORNERS)
set setup_floor $::env(VT_SETUP_FLOOR)
set hold_floor $::env(VT_HOLD_FLOOR)
set batch_size $::env(VT_BATCH)

# Liberty files of a corner: the run-time copies at the slow corner, the kit's own views at the others,
# and the level's macro views last.
proc corner_libraries {corner} {
    global platform build
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set slow [glob $build/lib/asap7sc7p5t_${group}_${vt}_SS_*.lib]
            if {$corner eq "slow"} {
                lappend files $slow
            } else {
                set process [dict get {typical _TT_ fast _FF_} $corner]
                lappend files [glob $platform/lib/NLDM/[string map [list _SS_ $process] [file tail $slow]]*]
            }
        }
    }
    concat $files $::env(VT_MACRO_LIBS_[string toupper $corner])
}

# KIT AND DATABASE
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(VT_MACRO_LEFS) {
    read_lef $lef
}
# The corners of the leakage report are read here too, since Liberty read after the scenes must name one.
foreach corner [lsort -unique [concat $corners $::env(VT_POWER_CORNERS)]] {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}
read_db $build/$::env(VT_FROM).odb
set block [ord::get_db_block]

# SCENES
# Each mode's constraints are a mode of their own, timed at every corner of the session on the routed
# wires of the input stage. A swap of flavours changes no wire, so these parasitics stay valid.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[info exists ::env(VT_LEVEL_PROCS)]} {
    source $::env(VT_LEVEL_PROCS)
}
set modes {}
foreach entry $::env(VT_MODES) {
    lassign [split $entry =] mode sdc
    dict set modes $mode $sdc
    set_mode $mode
}
read_spef -name routed $::env(VT_SPEF)
foreach mode [dict keys $modes] {
    foreach corner $corners {
        define_scene ${corner}_$mode -mode $mode -liberty [corner_libraries $corner] -spef routed
    }
}
# The top reads its constraints through read_constraints, which corrects the output delays as its ECO
# stages do.
dict for {mode sdc} $modes {
    set_mode $mode
    if {[llength [info procs read_constraints]]} {
        read_constraints $sdc
    } else {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    # Ports that the level's repair times free of their case analysis are timed so here too.
    if {[info exists ::env(VT_FREE_PORTS)]} {
        unset_case_analysis [get_ports $::env(VT_FREE_PORTS)]
    }
}

# Worst setup and hold slack of each scene, in ps
proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        dict set slacks [$scene name] [list [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $slacks
}

# Worst setup and hold slack over the pins of an instance, in ps; an untimed pin counts as 1e6
proc instance_slacks {inst} {
    set setup 1e6
    set hold 1e6
    foreach pin [get_pins -of_objects $inst] {
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {[string is double -strict $max] && $max < $setup} { set setup $max }
        if {[string is double -strict $min] && $min < $hold} { set hold $min }
    }
    list $setup $hold
}

# Instances on the nets of the given paths and on the clock nets of their registers. A moved cell has less
# input capacitance, so the paths through its driver become faster.
proc path_neighbours {ends} {
    set found {}
    foreach end $ends {
        set pins [[$end path] pins]
        set nets [lmap pin $pins { get_nets -quiet -of_objects $pin }]
        # The clock nets of the launching and capturing registers, whose loads set their clock arrival
        foreach pin [list [lindex $pins 0] [lindex $pins end]] {
            set inst [get_property $pin instance]
            if {$inst ne "" && [get_full_name $inst] ne ""} {
                foreach clock_pin [get_pins -quiet -of_objects $inst -filter is_register_clock] {
                    lappend nets [get_nets -quiet -of_objects $clock_pin]
                }
            }
        }
        foreach net $nets {
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net] {
                dict set found [get_full_name [get_property $load instance]] 1
            }
        }
    }
    return $found
}

# Instances on the paths from the matching input ports up to the first registers, and back from the
# matching output ports, those registers included
proc port_cone {patterns} {
    set block [ord::get_db_block]
    set queue {}
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {$matched && [$bterm getNet] ne "NULL"} {
            lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
        }
    }
    set found {}
    set seen {}
    for {set next 0} {$next < [llength $queue]} {incr next} {
        lassign [lindex $queue $next] net direction
        if {[dict exists $seen [$net getName],$direction]} continue
        dict set seen [$net getName],$direction 1
        foreach iterm [$net getITerms] {
            set type [$iterm getIoType]
            if {($direction eq "forward" && $type ne "INPUT") || ($direction eq "backward" && $type ne "OUTPUT")} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set known [dict exists $found $name]
            dict set found $name 1
            if {$known || [[$inst getMaster] isBlock]} continue
            if {[llength [get_pins -of_objects [sta::find_instance $name] -filter is_register_clock]]} continue
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [$other isSpecial]} continue
                if {($direction eq "forward" && [$other getIoType] eq "OUTPUT") || ($direction eq "backward" && [$other getIoType] eq "INPUT")} {
                    lappend queue [list [$other getNet] $direction]
                }
            }
        }
    }
    return $found
}

# Endpoints within 1 ps above the floor or below it, with their slack, for setup (max) or hold (min)
proc watched_endpoints {min_max floor} {
    set watched {}
    foreach end [find_timing_paths -path_delay $min_max -slack_max [expr {$floor + 1.0}] -group_path_count 100000 \
        -endpoint_path_count 1] {
        set pin [[$end path] pin]
        dict set watched $pin [get_property $pin slack_$min_max]
    }
    return $watched
}

# Watched endpoints that fell below both the floor and their slack at the start, less the tolerance
proc eroded_endpoints {watched min_max floor} {
    global tolerance
    set eroded {}
    dict for {pin start} $watched {
        set slack [get_property $pin slack_$min_max]
        if {[string is double -strict $slack] && $slack < min($floor, $start) - $tolerance} {
            lappend eroded $pin
        }
    }
    return $eroded
}

# Flavour counts of the logic cells, taps, fill and macros left out
proc vt_mix {} {
    set mix {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr mix $flavour
        }
    }
    return $mix
}

# The pins and outline of two masters must be equal for a swap to need no new routing.
set checked_pairs {}
proc check_footprint {from to} {
    global checked_pairs
    if {[dict exists $checked_pairs $from,$to]} return
    set db [ord::get_db]
    set a [$db findMaster $from]
    set b [$db findMaster $to]
    if {$a eq "NULL" || $b eq "NULL"} {
        error "no master $from or $to in the database"
    }
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        error "$from and $to differ in size"
    }
    foreach term [$a getMTerms] {
        set other [$b findMTerm [$term getName]]
        if {$other eq "NULL"} {
            error "$to has no pin [$term getName] of $from"
        }
        set shapes {}
        foreach master_term [list $term $other] {
            set boxes {}
            foreach mpin [$master_term getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend shapes [lsort $boxes]
        }
        if {[lindex $shapes 0] ne [lindex $shapes 1]} {
            error "pin [$term getName] differs between $from and $to"
        }
    }
    if {[llength [$a getMTerms]] != [llength [$b getMTerms]]} {
        error "$from and $to have different pins"
    }
    dict set checked_pairs $from,$to 1
}

# Puts an instance on a master, after the footprint check
proc swap {name master} {
    set inst [sta::find_instance $name]
    check_footprint [get_name [get_property $inst liberty_cell]] $master
    replace_cell $inst [lindex [get_lib_cells $master] 0]
}

# STARTING POINT
set slacks_before [scene_slacks]
set mix_before [vt_mix]
puts "before: $slacks_before"
puts "Vt mix before: $mix_before"

# CANDIDATES
# A move is an instance and the flavour that it goes to. Clock-network cells, clock gates, dont_touch cells,
# macros, taps, fill, decap, tie cells and spares stay as they are. Registers move, since their clock pin
# is the only clock on them and their own delay and checks are timed as any cell's.
set moves {}
set original {}
if {[info exists ::env(VT_MOVES_IN)]} {
    set handle [open $::env(VT_MOVES_IN)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] != 3} continue
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "move list names $name as $from, the database has another master"
        }
        lappend moves [list $name $to]
        dict set original $name $from
    }
    close $handle
    puts "[llength $moves] moves read from $::env(VT_MOVES_IN)"
} else {
    # Paths through the level's ports are timed against budgets, while the level above may count on the
    # slack that they have. Cells on them stay, where the level names such ports.
    set kept_ports {}
    if {[info exists ::env(VT_KEEP_PORTS)]} {
        set kept_ports [port_cone $::env(VT_KEEP_PORTS)]
    }
    set left {clock 0 ports 0}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} continue
        if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|ICG)} $master_name] || [string match spare_* $name]} continue
        set clocked 0
        foreach pin [get_pins -of_objects [sta::find_instance $name]] {
            if {[sta::is_clock $pin] && ![get_property $pin is_register_clock]} {
                set clocked 1
            }
        }
        if {$clocked} {
            dict incr left clock
            continue
        }
        if {[dict exists $kept_ports $name]} {
            dict incr left ports
            continue
        }
        lappend moves [list $name ${base}_ASAP7_75t_R]
        dict set original $name $master_name
    }
    set candidates "[llength $moves] candidates, left alone on clock nets [dict get $left clock], on port paths [dict get $left ports]"
    puts $candidates
}

# BATCHES
# Each batch takes the moves whose instances have the most setup slack, swaps them and times again. A moved
# instance whose worst path falls below the floor is put back, and so is one whose hold slack falls below
# the hold floor and under its own value before the batch. Every endpoint that starts within 1 ps of a
# floor or below it is watched as well: should one fall more than 0.1 ps below both the floor and its
# slack at the start, the moves beside its path go back, and failing that the half of the batch that had
# the least slack, again and again. Such an endpoint changes through no moved cell on its path: a moved
# cell's smaller load speeds its driver, a slower edge on a side input sets the slew of a shared gate, and
# a register moved on the clock net of the port budgets' reference register shifts that reference by a few
# hundredths of a ps. A register or gate that fails on RVT from SLVT is tried again on LVT in a later
# batch. The stage stops when a batch keeps nothing or no move is left, after a second pass over the moves
# put back.
set searching [expr {![info exists ::env(VT_MOVES_IN)]}]
set tolerance 0.1
set setup_watched [watched_endpoints max $setup_floor]
set hold_watched [watched_endpoints min $hold_floor]
puts "endpoints watched: [dict size $setup_watched] setup, [dict size $hold_watched] hold"
set accepted {}
set batch_log {}
set batch 0
set pass 1
set retries {}
while {[llength $moves] || ($searching && $pass == 1 && [llength $retries])} {
    incr batch
    set ranked {}
    foreach move $moves {
        lassign $move name to
        lassign [instance_slacks [sta::find_instance $name]] setup hold
        if {$searching && $setup < $setup_floor} continue
        lappend ranked [list $setup $name $to $hold]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set chosen [lrange $ranked 0 $batch_size-1]
    set chosen_names {}
    foreach entry $chosen {
        dict set chosen_names [lindex $entry 1] 1
    }
    set moves [lmap move $moves { if {[dict exists $chosen_names [lindex $move 0]]} continue; set move }]
    if {$searching && ![llength $chosen] && $pass == 1 && [llength $retries]} {
        # A second pass tries the moves put back on a shared path again, in batches a quarter the size.
        set pass 2
        set moves $retries
        set retries {}
        set batch_size [expr {max(1, $batch_size / 4)}]
        incr batch -1
        continue
    }
    if {![llength $chosen]} break

    set current {}
    foreach entry $chosen {
        lassign $entry setup name to hold
        dict set current $name [list [get_name [get_property [sta::find_instance $name] liberty_cell]] $to $hold $setup]
        swap $name $to
    }
    # Instances on one failing path all read that path's slack, so each round puts back the half of the
    # failing moves that saves the least leakage, estimated from the width and the flavours, and times again.
    set put_back 0
    for {set round 0} {$round < 30} {incr round} {
        set failed {}
        dict for {name move} $current {
            lassign $move from to hold_before
            lassign [instance_slacks [sta::find_instance $name]] setup hold
            if {$setup < $setup_floor || ($hold < $hold_floor && $hold < $hold_before - 0.01)} {
                set width [[[$block findInst $name] getMaster] getWidth]
                set saving [expr {$width * ([string match *_SL $from] ? ([string match *_R $to] ? 99 : 90) : 9)}]
                lappend failed [list $saving $name]
            }
        }
        if {![llength $failed]} break
        set failed [lsort -integer -index 0 $failed]
        set count [expr {$round < 20 ? ([llength $failed] + 1) / 2 : [llength $failed]}]
        foreach name [lmap entry [lrange $failed 0 $count-1] { lindex $entry 1 }] {
            lassign [dict get $current $name] from to
            swap $name $from
            dict unset current $name
            incr put_back
            if {$searching && [string match *_SL [dict get $original $name]] && [string match *_R $to]} {
                lappend moves [list $name [regsub {_R$} $to _L]]
            } elseif {$searching} {
                lappend retries [list $name $to]
            }
        }
    }
    for {set step 0} {$step < 12 && [dict size $current]} {incr step} {
        set setup_eroded [eroded_endpoints $setup_watched max $setup_floor]
        set hold_eroded [eroded_endpoints $hold_watched min $hold_floor]
        if {![llength $setup_eroded] && ![llength $hold_eroded]} break
        if {$step == 0} {
            set ends {}
            if {[llength $setup_eroded]} {
                lappend ends {*}[find_timing_paths -path_delay max -to $setup_eroded -group_path_count 1000 -endpoint_path_count 1]
            }
            if {[llength $hold_eroded]} {
                lappend ends {*}[find_timing_paths -path_delay min -to $hold_eroded -group_path_count 1000 -endpoint_path_count 1]
            }
            set neighbours [path_neighbours $ends]
            set back [lmap name [dict keys $current] { if {![dict exists $neighbours $name]} continue; set name }]
        } else {
            # The half of the moves left that had the least slack before the batch
            set ranked [lsort -real -index 0 [lmap {name move} $current { list [lindex $move 3] $name }]]
            set back [lmap entry [lrange $ranked 0 [expr {([llength $ranked] + 1) / 2 - 1}]] { lindex $entry 1 }]
        }
        puts "batch $batch: [llength $setup_eroded] setup and [llength $hold_eroded] hold endpoints fell, [llength $back] moves go back"
        foreach name $back {
            swap $name [lindex [dict get $current $name] 0]
            dict unset current $name
            incr put_back
        }
    }
    set scenes_after [scene_slacks]
    dict for {name move} $current {
        lappend accepted [list $name [dict get $original $name] [lindex $move 1]]
    }
    set worst_setup [tcl::mathfunc::min {*}[lmap pair [dict values $scenes_after] { lindex $pair 0 }]]
    set worst_hold [tcl::mathfunc::min {*}[lmap pair [dict values $scenes_after] { lindex $pair 1 }]]
    lappend batch_log [list $batch [llength $chosen] [dict size $current] $put_back [format %.1f [lindex $chosen 0 0]] \
        [format %.1f [lindex $chosen end 0]] [format %.1f $worst_setup] [format %.1f $worst_hold]]
    puts "batch $batch: [llength $chosen] tried, [dict size $current] kept, $put_back put back, worst setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
    if {$searching && ![dict size $current]} {
        set moves {}
    }
}

set slacks_after [scene_slacks]
set mix_after [vt_mix]
puts "after: $slacks_after"
puts "Vt mix after: $mix_after"
if {[dict get $mix_after SL] > [dict get $mix_before SL]} {
    error "the SLVT count rose from [dict get $mix_before SL] to [dict get $mix_after SL]"
}

set handle [open $::env(VT_MOVES_OUT) w]
foreach move $accepted {
    puts $handle $move
}
close $handle

# LEAKAGE
# Each corner of the report gets a scene of the functional mode, added once the timing above is read.
# Its leakage is read with the moves undone and again with them done.
set power_mode [lindex [dict keys $modes] 0]
foreach corner $::env(VT_POWER_CORNERS) {
    if {$corner ni $corners} {
        define_scene power_$corner -mode $power_mode -liberty [corner_libraries $corner] -spef routed
        dict set power_scenes $corner power_$corner
    } else {
        dict set power_scenes $corner ${corner}_$power_mode
    }
}

# Leakage of each report corner, in mW: the cells' and the macros'
proc leakage_figures {} {
    global power_scenes
    set figures {}
    dict for {corner scene} $power_scenes {
        with_output_to_variable text {report_power -scene $scene}
        set groups {}
        foreach line [split $text \n] {
            if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
                dict set groups $group [expr {$watts * 1e3}]
            }
        }
        if {[dict size $groups] != 5} {
            error "no leakage read from report_power at $corner:\n$text"
        }
        dict set figures $corner $groups
    }
    return $figures
}

foreach move $accepted {
    lassign $move name from to
    swap $name $from
}
set leakage_before [leakage_figures]
foreach move $accepted {
    lassign $move name from to
    swap $name $to
}
set leakage_after [leakage_figures]

# REPORT
set handle [open $::env(VT_REPORT) w]
puts $handle "Vt recovery from $::env(VT_FROM), corners $corners, modes [dict keys $modes]"
puts $handle "setup floor $setup_floor ps, hold floor $hold_floor ps, batches of $::env(VT_BATCH), a quarter of that in the second pass"
if {[info exists ::env(VT_MOVES_IN)]} {
    puts $handle "moves taken from [file tail $::env(VT_MOVES_IN)], [llength $accepted] kept"
} else {
    puts $handle $candidates
}
puts $handle ""
puts $handle "Moves by family and flavour"
set families {}
foreach move $accepted {
    lassign $move name from to
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $from -> base from_flavour
    regexp {_ASAP7_75t_(L|R|SL)$} $to -> to_flavour
    set family [regsub {x(p?[0-9]+)(p[0-9]+)?$} $base {}]
    dict incr families $family,$from_flavour>$to_flavour
    dict incr families $family,total
    dict incr families all,$from_flavour>$to_flavour
    dict incr families all,total
}
puts $handle [format "%-14s %7s %7s %7s %7s" family L>R SL>R SL>L total]
set ranked {}
foreach key [dict keys $families *,total] {
    set family [lindex [split $key ,] 0]
    if {$family ne "all"} {
        lappend ranked [list [dict get $families $key] $family]
    }
}
foreach family [concat [lmap entry [lsort -integer -decreasing -index 0 $ranked] { lindex $entry 1 }] all] {
    set row [list $family]
    foreach kind {L>R SL>R SL>L total} {
        lappend row [expr {[dict exists $families $family,$kind] ? [dict get $families $family,$kind] : 0}]
    }
    puts $handle [format "%-14s %7d %7d %7d %7d" {*}$row]
}
puts $handle ""
puts $handle "Vt mix of the logic cells"
puts $handle [format "%-6s %8s %7s %8s %7s" Vt before share after share]
set total_before [tcl::mathop::+ {*}[dict values $mix_before]]
set total_after [tcl::mathop::+ {*}[dict values $mix_after]]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts $handle [format "%-6s %8d %6.1f%% %8d %6.1f%%" $label [dict get $mix_before $flavour] \
        [expr {100.0 * [dict get $mix_before $flavour] / $total_before}] [dict get $mix_after $flavour] \
        [expr {100.0 * [dict get $mix_after $flavour] / $total_after}]]
}
puts $handle ""
puts $handle "Leakage of the cells from report_power, functional mode (uW); the clock group holds the clock gates"
puts $handle [format "%-8s %-14s %10s %10s %7s" corner group before after change]
dict for {corner groups} $leakage_before {
    foreach group {Sequential Combinational Clock cells Macro} {
        if {$group eq "cells"} {
            set before [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
            set after [expr {[dict get $leakage_after $corner Sequential] + [dict get $leakage_after $corner Combinational] \
                + [dict get $leakage_after $corner Clock]}]
        } else {
            set before [dict get $groups $group]
            set after [dict get $leakage_after $corner $group]
        }
        set change [expr {$before > 0 ? [format %.1f%% [expr {100.0 * ($after - $before) / $before}]] : "-"}]
        puts $handle [format "%-8s %-14s %10.2f %10.2f %7s" $corner $group [expr {$before * 1e3}] [expr {$after * 1e3}] $change]
    }
}
puts $handle ""
puts $handle "Worst slack (ps)"
puts $handle [format "%-24s %9s %9s %9s %9s" scene "setup" "after" "hold" "after"]
dict for {scene pair} $slacks_before {
    lassign $pair setup hold
    lassign [dict get $slacks_after $scene] setup_after hold_after
    puts $handle [format "%-24s %9.1f %9.1f %9.1f %9.1f" $scene $setup $setup_after $hold $hold_after]
}
puts $handle ""
puts $handle "Batches"
puts $handle [format "%5s %7s %7s %8s %12s %12s %11s %10s" batch tried kept "put back" "slack from" "slack to" "worst setup" "worst hold"]
foreach row $batch_log {
    puts $handle [format "%5s %7s %7s %8s %12s %12s %11s %10s" {*}$row]
}

# The earlier session of a level whose corners are timed apart
if {[info exists ::env(VT_EARLIER_REPORT)]} {
    set earlier [open $::env(VT_EARLIER_REPORT)]
    puts $handle ""
    puts $handle "EARLIER SESSION"
    puts $handle [read -nonewline $earlier]
    close $earlier
}
close $handle

# Worst slack of the session's scenes, in the form that the flow's checks read
if {[info exists ::env(VT_TIMING_REPORT)]} {
    set handle [open $::env(VT_TIMING_REPORT) w]
    puts $handle [format "worst slack max %.2f" [tcl::mathfunc::min {*}[lmap pair [dict values $slacks_after] { lindex $pair 0 }]]]
    puts $handle [format "worst slack min %.2f" [tcl::mathfunc::min {*}[lmap pair [dict values $slacks_after] { lindex $pair 1 }]]]
    dict for {scene pair} $slacks_after {
        puts $handle [format "%s setup %.2f hold %.2f" $scene {*}$pair]
    }
    close $handle
}

# FINAL DATABASE
# The router's own check runs again on the swapped layout, which must show no more violations than the
# route stage left.
if {[info exists ::env(VT_FINAL)] && $::env(VT_FINAL)} {
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v
    drt::check_drc -output_file $reports/6_final_drc.rpt
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/6_final_drc.rpt]]]
    puts "router violations after the swap: $violations"
    set handle [open $::env(VT_REPORT) a]
    puts $handle ""
    puts $handle "router check of 6_final: $violations violations"
    close $handle
    if {$violations} {
        error "the swapped layout has $violations router violations"
    }
}
puts "vt recovery: [llength $accepted] moves in [expr {[clock seconds] - $started}] s"

# Cells of a spare group in the order they stand in the row, each with its input pins and the tie cell that
# holds them. The outputs stay unconnected. AO22 and AOI22 are tied high, so that moving two inputs makes an
# OR2 or a NOR2 of either, and OAI22 low, so that moving three makes an OAI21.
set ::spare_group {
    tielo TIELOx1_ASAP7_75t_R    {}
    inv0  INVx1_ASAP7_75t_R      {A tielo}
    inv1  INVx1_ASAP7_75t_R      {A tielo}
    nor2  NOR2x1_ASAP7_75t_R     {A tielo B tielo}
    oai22 OAI22x1_ASAP7_75t_R    {A1 tielo A2 tielo B1 tielo B2 tielo}
    flop  DFFHQNx1_ASAP7_75t_R   {D tielo}
    ao22  AO22x1_ASAP7_75t_R     {A1 tiehi A2 tiehi B1 tiehi B2 tiehi}
    aoi22 AOI22x1_ASAP7_75t_R    {A1 tiehi A2 tiehi B1 tiehi B2 tiehi}
    nand2 NAND2x1_ASAP7_75t_R    {A tiehi B tiehi}
    inv2  INVx1_ASAP7_75t_R      {A tiehi}
    inv3  INVx1_ASAP7_75t_R      {A tiehi}
    tiehi TIEHIx1_ASAP7_75t_R    {}
}

# Places spare groups on a grid of about pitch um over each band of rows, one group in each grid cell that
# has room for it, as near its centre as the rows allow. A group stands in one row, clear of fixed cells,
# blockages and the rows' own cuts around macros. Its cells are placed FIRM and, but for a clocked flop, set
# dont_touch with their tie nets. The flop's clock pin goes on the net of clock_port, before the tree is
# built, so that it is a timed register and the tree builder may connect it. A group inside an exclusive
# region joins that region and takes the supply of the region's cells, and in the regions that
# unclocked_regions names its flop's clock is tied low. Returns the number of groups.
proc insert_spares {pitch clock_port {unclocked_regions {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set clock [[$block findBTerm $clock_port] getNet]
    if {$clock eq "NULL"} {
        error "clock port $clock_port has no net"
    }

    # GROUP WIDTH
    set width 0
    foreach {kind master pins} $::spare_group {
        if {[$db findMaster $master] eq "NULL"} {
            error "spare cell $master is not in the library"
        }
        incr width [[$db findMaster $master] getWidth]
    }

    # ROWS AND OBSTACLES
    # Fixed cells and blockages are kept out as x spans of each row that they touch.
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {
        set box [$row getBBox]
        list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }]]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} continue
        lappend obstacles [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }
    set row_bottoms [lsort -integer -unique [lmap row $rows { lindex $row 1 }]]
    set row_height [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
    set taken {}
    foreach box $obstacles {
        set first [expr {max(0, [lsearch -sorted -integer -bisect $row_bottoms [expr {[$box yMin] - $row_height}]])}]
        foreach y_min [lrange $row_bottoms $first end] {
            if {$y_min >= [$box yMax]} break
            if {$y_min + $row_height > [$box yMin]} {
                dict lappend taken $y_min [list [$box xMin] [$box xMax]]
            }
        }
    }

    # BANDS
    # Rows that follow each other without a gap form a band.
    set bands {}
    set band {}
    foreach row $rows {
        if {[llength $band] && [lindex $row 1] > [lindex $band end 2]} {
            lappend bands $band
            set band {}
        }
        lappend band $row
    }
    lappend bands $band

    # GRID
    set groups 0
    set empty 0
    set spare_cells 0
    set spare_area 0
    foreach band $bands {
        set bottom [lindex $band 0 1]
        set top [lindex $band end 2]
        set left [tcl::mathfunc::min {*}[lmap row $band { lindex $row 3 }]]
        set right [tcl::mathfunc::max {*}[lmap row $band { lindex $row 4 }]]
        set columns [expr {max(1, round(double($right - $left) / $dbu / $pitch))}]
        set lines [expr {max(1, round(double($top - $bottom) / $dbu / $pitch))}]
        set cell_width [expr {double($right - $left) / $columns}]
        set cell_height [expr {double($top - $bottom) / $lines}]
        for {set j 0} {$j < $lines} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                set x [expr {$left + ($i + 0.5) * $cell_width}]
                set y [expr {$bottom + ($j + 0.5) * $cell_height}]

                # NEAREST ROOM IN THE GRID CELL
                set best {}
                foreach row $band {
                    lassign $row row_object y_min y_max x_min x_max
                    set dy [expr {($y_min + $y_max) / 2.0 - $y}]
                    if {abs($dy) > $cell_height / 2} continue
                    set site [[$row_object getSite] getWidth]
                    set free_from $x_min
                    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y_min] ? [dict get $taken $y_min] : {}}]]
                    lappend spans [list $x_max $x_max]
                    foreach span $spans {
                        lassign $span span_min span_max
                        set low [expr {$x_min + $site * int(ceil(double($free_from - $x_min) / $site))}]
                        set high [expr {$x_min + $site * int(floor(double(min($span_min, $x_max) - $width - $x_min) / $site))}]
                        if {$high >= $low} {
                            set want [expr {$x_min + $site * int(round(($x - $width / 2.0 - $x_min) / $site))}]
                            set at [expr {max($low, min($high, $want))}]
                            set dx [expr {$at + $width / 2.0 - $x}]
                            set distance [expr {hypot($dx, $dy)}]
                            if {abs($dx) <= $cell_width / 2 && ([llength $best] == 0 || $distance < [lindex $best 0])} {
                                set best [list $distance $row_object $at $y_min]
                            }
                        }
                        set free_from [expr {max($free_from, $span_max)}]
                    }
                }
                if {[llength $best] == 0} {
                    incr empty
                    continue
                }
                lassign $best - row_object at y_min

                # REGION AND SUPPLY
                set centre_x [expr {$at + $width / 2}]
                set region "NULL"
                foreach candidate [$block getRegions] {
                    if {[$candidate getRegionType] ne "EXCLUSIVE"} continue
                    foreach box [$candidate getBoundaries] {
                        if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $y_min >= [$box yMin] && $y_min < [$box yMax]} {
                            set region $candidate
                        }
                    }
                }
                set power [$block findNet VDD]
                if {$region ne "NULL"} {
                    foreach member [$region getRegionInsts] {
                        set pin [$member findITerm VDD]
                        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                            set power [$pin getNet]
                            break
                        }
                    }
                }
                set ground [$block findNet VSS]

                # CELLS
                set prefix spare_g$groups
                set nets [dict create \
                    tielo [odb::dbNet_create $block ${prefix}_low] \
                    tiehi [odb::dbNet_create $block ${prefix}_high]]
                set x $at
                foreach {kind master pins} $::spare_group {
                    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
                    $inst setOrient [$row_object getOrient]
                    $inst setLocation $x $y_min
                    $inst setPlacementStatus FIRM
                    incr x [[$inst getMaster] getWidth]
                    if {$region ne "NULL"} {
                        $region addInst $inst
                    }
                    [$inst findITerm VDD] connect $power
                    [$inst findITerm VSS] connect $ground
                    switch $kind {
                        tielo { [$inst findITerm L] connect [dict get $nets tielo] }
                        tiehi { [$inst findITerm H] connect [dict get $nets tiehi] }
                        default {
                            incr spare_cells
                            set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
                        }
                    }
                    foreach {pin tie} $pins {
                        [$inst findITerm $pin] connect [dict get $nets $tie]
                    }
                    if {$kind eq "flop" && ($region eq "NULL" || [$region getName] ni $unclocked_regions)} {
                        [$inst findITerm CLK] connect $clock
                        continue
                    }
                    if {$kind eq "flop"} {
                        [$inst findITerm CLK] connect [dict get $nets tielo]
                    }
                    $inst setDoNotTouch 1
                }
                dict for {tie net} $nets {
                    $net setDoNotTouch 1
                }
                dict lappend taken $y_min [list $at $x]
                incr groups
            }
        }
    }

    # COUNT
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} continue
        incr logic
    }
    puts [format "spares: %d groups, %d cells of %.2f um2 (%.2f%% of %d logic cells), %d grid cells without room" \
        $groups $spare_cells [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_cells / $logic}] $logic $empty]
    if {$spare_cells < 0.01 * $logic} {
        error "spare cells are fewer than 1% of the logic cells"
    }
    return $groups
}

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/4_place.def"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build/scan_chains.tsv"}]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} {
    puts "PASS $text"
}

# A check that cannot read its inputs fails.
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_32x46.lef
    read_def $def
} message]} {
    puts "FAIL cannot read the layout: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# UTILIZATION
# Standard cells, taps and macros over the core, as sign-off counts it; fill and decap cells are left out.
# The routed partition must read the specification's 63% within half a point, so that a core sized for
# less fails too. Before the tree and repair only the upper bound applies.
set target 63.0
set tolerance 0.5
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set stage [expr {$routed ? "routed" : "placed"}]
if {$utilization > $target + $tolerance} {
    fail [format "%s utilization %.1f%% over %.1f%%" $stage $utilization [expr {$target + $tolerance}]]
} elseif {$routed && $utilization < $target - $tolerance} {
    fail [format "routed utilization %.1f%% under %.1f%%: the core is sized for less than %.0f%%" \
        $utilization [expr {$target - $tolerance}] $target]
} else {
    pass [format "%s utilization %.1f%% (%.0f um2 of %.0f um2; target %.0f%%)" $stage $utilization $used $core_area $target]
}
if {![info exists ::env(UTILIZATION)] || $::env(UTILIZATION) != $target / 100.0} {
    fail "the flow sizes the core for a utilization other than [expr {$target / 100.0}]"
} else {
    pass "the flow sizes the core for $::env(UTILIZATION) of the projected routed area"
}

# VT MIX
# SLVT cells, taps left out, against the specification's 28% of cells.
set slvt 0
set logic 0
foreach cell $cells {
    set master [$cell getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
if {$share > 28.0} {
    fail [format "SLVT is %.1f%% of %d cells, over 28%%" $share $logic]
} else {
    pass [format "SLVT is %.1f%% of %d cells (limit 28%%)" $share $logic]
}

# MACROS
# Eight SRAMs, R0 or MY only, inside the core, apart from each other, with no cell inside their halo.
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
}
set halo [expr {int(round($::env(MACRO_HALO) * $dbu))}]
set before $failures
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
        fail "macro $name is $orient, only R0 and MY are allowed"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {![string match FIRM [$macro getPlacementStatus]] && ![string match LOCKED [$macro getPlacementStatus]] && ![string match FIXED [$macro getPlacementStatus]]} {
        fail "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
set intruders 0
foreach cell $cells {
    set box [$cell getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {$intruders < 5} {
                fail "cell [$cell getName] lies within the halo of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders == 0 && $failures == $before} {
    pass "[llength $macros] macros in R0 or MY, inside the core, apart, with clear halos of $::env(MACRO_HALO) um"
} elseif {$intruders > 5} {
    fail "$intruders cells in all lie within macro halos"
}

# PINS
# Fetch pins on the north edge, every other signal pin on the south edge, clock and reset in the middle
# third, no pin above M6, and the supply pins on M6.
set wrong 0
set count 0
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_third [expr {[$die dx] / 6.0}]
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply} {
                if {$layer ne "M6"} {
                    fail "supply pin $name on $layer"
                    incr wrong
                }
                continue
            }
            incr count
            if {$level > 6} {
                fail "pin $name on $layer, above M6"
                incr wrong
            }
            set north [expr {[$box yMax] >= [$die yMax]}]
            set south [expr {[$box yMin] <= [$die yMin]}]
            if {[string match fetch_* $name]} {
                if {!$north} {
                    fail "pin $name is not on the north edge"
                    incr wrong
                }
            } elseif {!$south} {
                fail "pin $name is not on the south edge"
                incr wrong
            }
            if {$name in {clk rst_n}} {
                set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
                if {abs($middle - $die_middle) > $die_third} {
                    fail "pin $name is outside the middle third of the south edge"
                    incr wrong
                }
            }
        }
    }
}
if {$count == 0} {
    fail "no signal pin is placed"
} elseif {$wrong == 0} {
    pass "$count signal pins on their edges at M6 or below, supply pins on M6"
}

# FETCH PIN ORDER
# Each unit's pins stand in port order under its quarter of the north edge.
set quarter [expr {[$core dx] / 4.0}]
set disorder 0
for {set unit 0} {$unit < 4} {incr unit} {
    set names [list "fetch_req_valid\[$unit\]" "fetch_req_ready\[$unit\]"]
    for {set i 0} {$i < 30} {incr i} {
        lappend names "fetch_req_addr\[[expr {$unit * 30 + $i}]\]"
    }
    lappend names "fetch_rsp_valid\[$unit\]" "fetch_rsp_ready\[$unit\]"
    for {set i 0} {$i < 32} {incr i} {
        lappend names "fetch_rsp_data\[[expr {$unit * 32 + $i}]\]"
    }
    lappend names "fetch_rsp_error\[$unit\]"
    set last -1
    foreach name $names {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            fail "no port $name"
            incr disorder
            continue
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set left [expr {[$core xMin] + $unit * $quarter}]
        if {$x <= $last || $x < $left || $x > $left + $quarter} {
            fail "pin $name is out of order or outside unit $unit's quarter"
            incr disorder
        }
        set last $x
    }
}
if {$disorder == 0} {
    pass "fetch pins in port order under their units"
}

# ROUTING LAYERS
# The flow's scripts route signals up to M6 and no higher, and no signal wire lies above M6.
set top_layers {}
foreach script [glob -nocomplain flow/cluster/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {[regexp -- {set_routing_layers.*-signal\s+\S+-(M\d+)} $line -> top]} {
            lappend top_layers $top
        }
        if {[regexp -- {set_routing_layers.*-clock\s+\S+-(M\d+)} $line -> top]} {
            lappend top_layers $top
        }
    }
    close $handle
}
if {![llength $top_layers]} {
    fail "no set_routing_layers in the flow's scripts"
} elseif {[llength [lsearch -all -inline -not -exact $top_layers M6]] > 0} {
    fail "the flow routes up to [join [lsort -unique $top_layers] {, }]"
} else {
    pass "the flow routes signals and clocks up to M6"
}
# The database gives no access to a wire's shapes here, so the routed DEF's NETS section is read as text.
set high 0
set routes 0
set handle [open $def]
set in_nets 0
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) M(\d+)} $line -> level]} {
        incr routes
        if {$level > 6} {
            incr high
        }
    }
}
close $handle
if {$high > 0} {
    fail "$high signal wire segments above M6"
} elseif {$routed && $routes == 0} {
    fail "the routed DEF holds no signal wire"
} elseif {$routed} {
    pass "$routes signal wire segments, none above M6"
}

# SCAN CHAINS
# Sixteen chains from scan_in[k] to scan_out[k], each flop's SI on the previous QN, every scan flop in
# exactly one chain, lengths within one flop, and no chain ending on a synchronizer's first stage.
proc net_of {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { return "NULL" }
    return [$term getNet]
}

# Timing repair may buffer a chain's links, so a link is followed back through buffers and inverter pairs,
# clock-class inverters (CKINVDC) included, which repair uses on heavy nets.
proc through_buffers {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *BUF* $master] || [string match HB* $master]} {
            set net [net_of [$driver getInst] A]
        } elseif {[string match *INV* $master]} {
            set net [net_of [$driver getInst] A]
            incr inversions
        } else {
            break
        }
    }
    return [expr {$inversions % 2 ? "NULL" : $net}]
}

if {[catch {open $chain_file} handle]} {
    fail "no scan chain file $chain_file"
} else {
    gets $handle
    set chains {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain position name
        dict lappend chains $chain $name
    }
    close $handle
    set broken 0
    set seen {}
    set lengths {}
    if {[dict size $chains] != 16} {
        fail "[dict size $chains] scan chains, expected 16"
    }
    set avoid [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : ""}]
    dict for {chain names} $chains {
        lappend lengths [llength $names]
        set source [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        foreach name $names {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
                fail "chain $chain: $name is no scan flop"
                incr broken
                break
            }
            if {[through_buffers [net_of $inst SI]] ne $source || $source eq "NULL"} {
                fail "chain $chain: $name/SI is not on the previous stage"
                incr broken
                break
            }
            if {[dict exists $seen [$inst getName]]} {
                fail "$name stands in two chains"
                incr broken
            }
            dict set seen [$inst getName] 1
            set source [net_of $inst QN]
        }
        set out [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        if {$out ne $source} {
            fail "chain $chain does not end on scan_out\[$chain\]"
            incr broken
        }
        foreach pattern $avoid {
            if {[string match $pattern [lindex $names end]]} {
                fail "chain $chain ends on [lindex $names end], a synchronizer's first stage"
                incr broken
            }
        }
    }
    set flops 0
    foreach cell $cells {
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            incr flops
            if {![dict exists $seen [$cell getName]]} {
                if {$broken < 5} {
                    fail "scan flop [$cell getName] is in no chain"
                }
                incr broken
            }
        }
        # Spare flops stay out of the chains, and the spares check covers them
        if {[string match DFFHQN* [[$cell getMaster] getName]] && ![string match spare_* [$cell getName]]} {
            fail "flop [$cell getName] has no scan twin"
            incr broken
        }
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "chain lengths range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
        incr broken
    }
    if {$broken == 0 && [dict size $chains] == 16} {
        pass "16 scan chains hold all $flops scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"
    }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"

# Puts every new cell on a fetch net (a repair or hold buffer) into the VDD_HPU strip's region, so that
# legalization keeps it in the strip and not in the south strip. Returns the number of cells taken in.
proc adopt_fetch_cells {} {
  set block [ord::get_db_block]
  set region [$block findRegion hpu]
  set members [lmap inst [$region getRegionInsts] { $inst getName }]
  set fetch_nets {}
  foreach port [$block getBTerms] {
    if {[string match fetch_* [$port getName]] && [$port getNet] ne "NULL"} {
      dict set fetch_nets [[$port getNet] getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cluster"} continue
    foreach iterm [$inst getITerms] {
      if {[string match fetch_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set fetch_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getName] in $members} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $fetch_nets [$net getName]]} {
        $region addInst $inst
        incr adopted
        break
      }
    }
  }
  return $adopted
}

# Fills the free rows, decaps first, which keeps the count of fill instances down, and puts every cell of
# the fetch buffer strip, fill included, on the switched rail. Returns the number of cells moved to it.
proc place_fill {} {
  set block [ord::get_db_block]
  set fill {}
  foreach flavor {R L SL} {
    foreach size {10 6 4 2 1} {
      lappend fill DECAPx${size}_ASAP7_75t_$flavor
    }
    lappend fill FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fill
  global_connect
  set hpu [$block findNet VDD_HPU]
  set strip_bottom [[lindex [[$block findRegion hpu] getBoundaries] 0] yMin]
  set moved 0
  foreach inst [$block getInsts] {
    if {[lindex [$inst getLocation] 1] < $strip_bottom} continue
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && [$pin getNet] ne $hpu} {
      $pin connect $hpu
      incr moved
    }
  }
  return $moved
}

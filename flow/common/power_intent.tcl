# Cells with a function, whose supply pins the UPF decides. Taps, fill and decaps only follow the rows.
set ::power_intent_logic_types {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}

# Reads a UPF into the database and returns its domains as a dict: for each domain its primary power and
# ground nets, whether it holds the top scope, and the instances that its elements name. The reader keeps
# element and supply port names as text and offers no query for supply nets, so the supply commands are
# recorded on their way to it, and every name is matched against the design here. A name that matches
# nothing fails, unless it matches the pattern later, for cells that the layout has yet to add.
proc read_power_intent {upf_file {later {}}} {
  set block [ord::get_db_block]

  # SUPPLY COMMANDS
  set ::power_intent_supplies {}
  set ::power_intent_connections {}
  rename ::set_domain_supply_net ::power_intent_domain_supply_net
  rename ::connect_supply_net ::power_intent_connect_supply_net
  proc ::set_domain_supply_net {args} {
    set keys {}
    set words $args
    while {[llength $words]} {
      set words [lassign $words word]
      if {[string match -* $word]} {
        set words [lassign $words value]
        dict set keys $word $value
      } else {
        set domain $word
      }
    }
    dict set ::power_intent_supplies $domain $keys
    ::power_intent_domain_supply_net {*}$args
  }
  proc ::connect_supply_net {args} {
    set net [lindex $args 0]
    set at [lsearch -exact $args -ports]
    if {$at >= 0} {
      foreach port [lindex $args $at+1] {
        lappend ::power_intent_connections $net $port
      }
    }
    ::power_intent_connect_supply_net {*}$args
  }
  set status [catch {read_upf -file $upf_file} message]
  rename ::set_domain_supply_net {}
  rename ::connect_supply_net {}
  rename ::power_intent_domain_supply_net ::set_domain_supply_net
  rename ::power_intent_connect_supply_net ::connect_supply_net
  if {$status} {
    error "$upf_file: $message"
  }

  # ELEMENTS
  # An element names an instance or a module instance, whose leaf cells carry its name and a delimiter.
  set owners {}
  set domains {}
  foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    if {![dict exists $::power_intent_supplies $name -primary_power_net]
        || ![dict exists $::power_intent_supplies $name -primary_ground_net]} {
      error "$upf_file: domain $name has no primary supply nets"
    }
    dict set domains $name power [dict get $::power_intent_supplies $name -primary_power_net]
    dict set domains $name ground [dict get $::power_intent_supplies $name -primary_ground_net]
    dict set domains $name top [expr {"." in [$domain getElements]}]
    dict set domains $name instances {}
    foreach element [$domain getElements] {
      if {$element eq "."} continue
      if {[dict exists $owners $element]} {
        error "$upf_file: $element is an element of both [dict get $owners $element] and $name"
      }
      dict set owners $element $name
    }
  }
  set scope [lmap {name domain} $domains { if {![dict get $domain top]} continue; set name }]
  if {[llength $scope] != 1} {
    error "$upf_file: [llength $scope] domains hold the top scope, expected one"
  }

  set matched {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set owner [lindex $scope 0]
    set prefixes [list $inst_name]
    foreach position [regexp -all -inline -indices {[./]} $inst_name] {
      lappend prefixes [string range $inst_name 0 [lindex $position 0]-1]
    }
    foreach prefix $prefixes {
      if {[dict exists $owners $prefix]} {
        set owner [dict get $owners $prefix]
        dict set matched $prefix 1
        break
      }
    }
    lappend members($owner) $inst
  }
  foreach name [array names members] {
    dict set domains $name instances $members($name)
  }
  foreach element [dict keys $owners] {
    if {![dict exists $matched $element] && !($later ne "" && [string match $later $element])} {
      error "$upf_file: element $element of [dict get $owners $element] matches no instance of [$block getName]"
    }
  }

  # SUPPLY PORTS OF INSTANCES
  # A supply pin that the UPF connects must exist, and where its instance is an element of a domain, the
  # net must be that domain's primary power or ground net.
  foreach {net port} $::power_intent_connections {
    if {[string first / $port] < 0} continue
    set pin_name [file tail $port]
    set inst [$block findInst [file dirname $port]]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "$upf_file: supply port $port of net $net is not a pin of the design"
    }
    if {![dict exists $owners [$inst getName]]} continue
    set owner [dict get $owners [$inst getName]]
    set kind [expr {[[$inst findITerm $pin_name] getSigType] eq "GROUND" ? "ground" : "power"}]
    if {$net ne [dict get $domains $owner $kind]} {
      error "$upf_file: $port is connected to $net, but $owner, which holds [$inst getName], has $kind net [dict get $domains $owner $kind]"
    }
  }
  return $domains
}

# Returns the one domain that does not hold the top scope, as a dict of its supply nets, its partitions
# and every cell to put on its supply. Each of its cells must stand in the fence region, and every logic
# cell in the fence must belong to it. The fence's physical cells (taps) join it.
proc read_switched_domain {upf_file region {later {}}} {
  set domains [read_power_intent $upf_file $later]
  set switched [lmap {name domain} $domains { if {[dict get $domain top]} continue; set name }]
  if {[llength $switched] != 1} {
    error "$upf_file: [llength $switched] switched domains, expected one"
  }
  set name [lindex $switched 0]
  set domain [dict get $domains $name]

  set partitions {}
  set members {}
  foreach inst [dict get $domain instances] {
    dict set members $inst 1
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    } elseif {[$inst getRegion] ne $region} {
      error "[$inst getName] is in $name but outside the fence [$region getName]"
    }
  }
  set instances [dict get $domain instances]
  foreach inst [$region getRegionInsts] {
    if {[dict exists $members $inst]} continue
    if {[[$inst getMaster] getType] in $::power_intent_logic_types} {
      error "[$inst getName] stands in the fence [$region getName] but is not in $name"
    }
    lappend instances $inst
  }
  puts "$name from $upf_file: supply [dict get $domain power], [llength $partitions] partitions, [llength $instances] cells"
  return [dict create name $name supply [dict get $domain power] ground [dict get $domain ground] \
    partitions $partitions instances $instances]
}

# Compares every supply pin of the design's logic cells and blocks with the primary nets of the domain that
# holds the instance. Prints a line for each domain and the first mismatches, and returns their count.
proc check_supply_pins {domains} {
  set mismatches 0
  dict for {name domain} $domains {
    set checked 0
    set wrong 0
    foreach inst [dict get $domain instances] {
      if {[[$inst getMaster] getType] ni $::power_intent_logic_types} continue
      incr checked
      foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
          POWER { set kind power }
          GROUND { set kind ground }
          default { continue }
        }
        set net [expr {[$iterm getNet] eq "NULL" ? "nothing" : [[$iterm getNet] getName]}]
        if {$net ne [dict get $domain $kind]} {
          if {[incr wrong] <= 5} {
            puts "MISMATCH [$inst getName]/[[$iterm getMTerm] getName] on $net, $name has [dict get $domain $kind]"
          }
        }
      }
    }
    puts [format "%s: %d cells on %s and %s, %d supply pins elsewhere" $name $checked \
      [dict get $domain power] [dict get $domain ground] $wrong]
    incr mismatches $wrong
  }
  return $mismatches
}

source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1

# Odb keeps the brackets of a flattened name escaped, which the netlist writer drops.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "counter ECO: no [string tolower $kind] $name"
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] \
        [[[$iterm getInst] getMaster] getName]
    }]]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Cells that are not new keep their places, and only the new ones move into free sites nearby.
proc legalize_new {kept} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# NETS TO ROUTE AGAIN
# Besides the nets whose pins changed, the router loses access to pins beside a new or changed cell (DRT-1231),
# so every net of a cell within a micron of one has its wires destroyed as well. The names are listed.
proc destroy_changed_wires {pins_before places_before list_file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reroute {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  set bucket [expr {5 * $units}]
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend buckets [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $inst
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] &&
        [dict get $places_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr changed
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $units}]
    set bottom [expr {[$box yMin] - $units}]
    set right [expr {[$box xMax] + $units}]
    set top [expr {[$box yMax] + $units}]
    for {set column [expr {$left / $bucket - 1}]} {$column <= $right / $bucket} {incr column} {
      for {set row [expr {$bottom / $bucket - 1}]} {$row <= $top / $bucket} {incr row} {
        if {![dict exists $buckets [list $column $row]]} continue
        foreach neighbour [dict get $buckets [list $column $row]] {
          set other [$neighbour getBBox]
          if {[$other xMax] < $left || [$other xMin] > $right || [$other yMax] < $bottom || [$other yMin] > $top} continue
          foreach iterm [$neighbour getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set reroute [$net getName] 1
            }
          }
        }
      }
    }
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set handle [open $list_file w]
  puts $handle [join [lsort [dict keys $reroute]] \n]
  close $handle
  puts "counter ECO: $changed cells added or changed, [dict size $reroute] nets to route again"
}

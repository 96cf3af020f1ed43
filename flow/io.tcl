set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# MACRO FIELD
# The pin bands follow the SRAMs placed by the floorplan hook: the north
# and south bands lie above and below the rows, the phy pins span the
# channel and the east column.
set west_ux $core_lx
set rows_ly $core_uy
set rows_uy $core_ly
set east_ly $core_uy
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set rows_ly [expr {min($rows_ly, [$box yMin] / double($dbu))}]
  set rows_uy [expr {max($rows_uy, [$box yMax] / double($dbu))}]
  if { $lx + $ux < $core_lx + $core_ux } {
    set west_ux [expr {max($west_ux, $ux)}]
  } else {
    set east_ly [expr {min($east_ly, [$box yMin] / double($dbu))}]
  }
}

# Returns count places {coordinate layer} spread over lo to hi, on every
# second track of each layer, or on every track where that is too few.
proc edge_slots { layers lo hi count } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  foreach step {2 1} {
    set slots {}
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set grid [$block findTrackGrid $layer]
      if { [$layer getDirection] == "VERTICAL" } {
        set tracks [$grid getGridX]
      } else {
        set tracks [$grid getGridY]
      }
      set index 0
      foreach track $tracks {
        set position [expr {$track / double($dbu)}]
        if { $position < $lo || $position > $hi } {
          continue
        }
        if { $index % $step == 0 } {
          lappend slots [list $position $layer_name]
        }
        incr index
      }
    }
    if { [llength $slots] >= $count } {
      break
    }
  }
  set total [llength $slots]
  if { $total < $count } {
    utl::error FLW 911 "$count pins need more than the $total tracks between $lo and $hi um on $layers"
  }
  set slots [lsort -real -index 0 $slots]
  set chosen {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend chosen [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $chosen
}

proc place_edge { edge pins layers lo hi } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_lx [expr {[$die xMin] / double($dbu)}]
  set die_ly [expr {[$die yMin] / double($dbu)}]
  set die_ux [expr {[$die xMax] / double($dbu)}]
  set die_uy [expr {[$die yMax] / double($dbu)}]
  foreach pin $pins slot [edge_slots $layers $lo $hi [llength $pins]] {
    lassign $slot position layer
    switch $edge {
      north { set location [list $position $die_uy] }
      south { set location [list $position $die_ly] }
      west { set location [list $die_lx $position] }
      east { set location [list $die_ux $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}

# PORTS BY GROUP
# A phy bus holds sixteen equal fields, phy 0 in the low bits.
set bus_width [dict create]
set port_names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  lappend port_names $name
  regexp {^([^\[]+)} $name -> base
  dict incr bus_width $base
}
set port_names [lsort -dictionary $port_names]

for { set phy 0 } { $phy < 16 } { incr phy } {
  set phy_pins($phy) {}
}
set axi_pins {}
set pt_out_pins {}
set pt_in_pins {}
set other_pins {}
foreach name $port_names {
  if { [regexp {^(phy_[^\[]+)\[(\d+)\]$} $name -> base bit] } {
    set field [expr {[dict get $bus_width $base] / 16}]
    lappend phy_pins([expr {$bit / $field}]) $name
  } elseif { [regexp {^phy_} $name] } {
    utl::error FLW 912 "phy port $name is not a bus of sixteen fields"
  } elseif { [regexp {^s_axi_} $name] } {
    lappend axi_pins $name
  } elseif { [regexp {^pt_out_} $name] } {
    lappend pt_out_pins $name
  } elseif { [regexp {^pt_in_} $name] } {
    lappend pt_in_pins $name
  } else {
    lappend other_pins $name
  }
}

# CLOCK, RESET AND TEST PINS
# The core clock, reset and test controls enter at the middle of the north
# edge, between groups 0 and 1, so that their trees start at the centre of
# the channel. Core chain k runs from scan_in[k] on the north edge to
# scan_out[k] below it on the south edge; the AXI chain stays with the
# register slave on the west edge.
set centre_pins {}
foreach name {clk rst_n test_mode scan_en} {
  if { [lsearch -exact $other_pins $name] >= 0 } {
    lappend centre_pins $name
  }
}
set scan_ins [lsearch -all -inline -regexp $other_pins {^scan_in\[\d+\]$}]
set scan_outs [lsearch -all -inline -regexp $other_pins {^scan_out\[\d+\]$}]
set core_chains [expr {[llength $scan_ins] - 1}]
lappend axi_pins "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"

set north_pins {}
set south_pins {}
for { set phy 0 } { $phy < 8 } { incr phy } {
  if { $phy == 4 } {
    lappend north_pins {*}$centre_pins
  }
  lappend north_pins {*}$phy_pins($phy)
  lappend south_pins {*}$phy_pins([expr {$phy + 8}])
}
foreach edge {north south} prefix {scan_in scan_out} {
  set pins [set ${edge}_pins]
  set count [llength $pins]
  for { set chain [expr {$core_chains - 1}] } { $chain >= 0 } { incr chain -1 } {
    set pins [linsert $pins [expr {int(($chain + 0.5) * $count / $core_chains)}] "$prefix\[$chain\]"]
  }
  set ${edge}_pins $pins
}

set placed [concat $north_pins $south_pins $axi_pins $pt_out_pins $pt_in_pins]
foreach name $other_pins {
  if { [lsearch -exact $placed $name] < 0 } {
    utl::warn FLW 913 "port $name has no place in the pin plan"
  }
}

# PHY PINS
# Over 2,000 pins an edge: met2 and met4 together, each at two tracks.
set phy_lo [expr {$west_ux + $halo_x}]
set phy_hi [expr {$core_ux - $halo_x}]
place_edge north $north_pins {met2 met4} $phy_lo $phy_hi
place_edge south $south_pins {met2 met4} $phy_lo $phy_hi

# WEST AND EAST PINS
set band_north_lo [expr {$rows_uy + $halo_y}]
set band_south_hi [expr {$rows_ly - $halo_y}]
place_edge west [lreverse $axi_pins] met3 $band_north_lo $core_uy
place_edge west [lreverse $pt_out_pins] met3 $core_ly $band_south_hi

# The pass-through input stays low on the east edge, under the column and
# level with the pass-through output, so the bus runs straight along the
# south of the die.
set pitch [expr {[[$tech findLayer met3] getPitchY] / double($dbu)}]
set pt_in_hi [expr {max($band_south_hi, $core_ly + 2 * $pitch * [llength $pt_in_pins])}]
set pt_in_hi [expr {min($pt_in_hi, $east_ly - $halo_y)}]
place_edge east [lreverse $pt_in_pins] met3 $core_ly $pt_in_hi

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_WORK)/spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(ECO_WORK)/touched.txt]
set touched {}
set branched {}
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name mode
  if { [llength $line] > 2 || $mode ni {"" branch} } {
    utl::error FLW 992 "unread line in touched.txt: $line"
  }
  if { $mode eq "branch" } {
    lappend branched $name
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    utl::error FLW 992 "touched net $name is missing or unrouted"
  }
  lappend touched $net
}
close $channel

# A branched net's kept shapes, each of which must be found again
set kept [dict create]
set expected 0
set channel [open $::env(ECO_WORK)/kept.txt]
foreach line [split [read $channel] \n] {
  if { [llength $line] == 6 && [lindex $line 0] in $branched } {
    dict incr kept [list {*}$line]
    incr expected
  } elseif { $line ne "" } {
    utl::error FLW 992 "unread line in kept.txt, or one of a net that touched.txt does not list as kept: $line"
  }
}
close $channel

# NEW WIRING

set keepout [dict create]
set outside [dict create]
set lost 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $touched {
  set name [string map {\\ {}} [$net getName]]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    set boxes {}
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        lappend boxes [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set box [$shape getBox]
      lappend boxes [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach {layer box} $boxes {
      set key [list $name $layer {*}$box]
      if { [dict exists $kept $key] && [dict get $kept $key] > 0 } {
        dict incr kept $key -1
        continue
      }
      dict lappend keepout $layer $box
      if { $layer ni $::env(ECO_LAYERS) } {
        dict set outside $name $layer 1
      }
    }
  }
}
dict for {key count} $kept {
  if { $count > 0 } {
    utl::warn FLW 997 "kept shape [lrange $key 1 end] of net [lindex $key 0] is missing"
    incr lost $count
  }
}
if { $lost > 0 } {
  utl::error FLW 999 "$lost of $expected kept shapes of the branched nets are missing from the spliced layout"
}
utl::info FLW 998 "$expected kept shapes of the branched nets found again"

# Every other mask must stay as the base drew it
dict for {name layers} $outside {
  utl::warn FLW 979 "net $name has new wiring on [lsort [dict keys $layers]]"
}
if { [dict size $outside] > 0 } {
  utl::error FLW 978 "[dict size $outside] of [llength $touched] touched nets have new wiring outside the layers [join $::env(ECO_LAYERS) { }]"
}

# FILL

# Metal fill that the new wires cross or crowd is removed. Fill is only taken away, on the
# layers of the change, so that the other masks keep theirs.
set clearance [expr {int(0.3 * $dbu)}]
set removed [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { ![dict exists $keepout $layer] } {
    continue
  }
  set rect [$fill getRect]
  set x1 [expr {[$rect xMin] - $clearance}]
  set y1 [expr {[$rect yMin] - $clearance}]
  set x2 [expr {[$rect xMax] + $clearance}]
  set y2 [expr {[$rect yMax] + $clearance}]
  foreach box [dict get $keepout $layer] {
    lassign $box bx1 by1 bx2 by2
    if { $bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1 } {
      odb::dbFill_destroy $fill
      dict incr removed $layer
      break
    }
  }
}
foreach layer [dict keys $keepout] {
  utl::info FLW 993 "[expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}] fill shapes removed on $layer"
}

# ANTENNAS

# A diode would be a base-layer change, so a violation on the new wiring stops the stage
set violations [check_antennas -report_file $::env(ECO_WORK)/antenna.rpt]
if { $violations != 0 } {
  utl::error FLW 994 "$violations antenna violations after the change (see $::env(ECO_WORK)/antenna.rpt)"
}

write_db $::env(ECO_DB)

set options [dict create -def "" -lefs {} -prefix "" -limit ""]
foreach {name value} $argv {
  if { ![dict exists $options $name] } {
    puts stderr "hold area: unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set def [dict get $options -def]
set prefix [dict get $options -prefix]
set limit [dict get $options -limit]

proc fail { message } {
  puts "hold area: $message, failed"
  exit 1
}

if { $prefix eq "" || ![string is double -strict $limit] } {
  fail "a name prefix and a numeric limit are needed"
}

proc grouped { number } {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# CELL SIZES
# Fill, tap and decap cells are left out of the cell area, and macros are
# counted apart.
set area [dict create]
set kind [dict create]
foreach lef [dict get $options -lefs] {
  if { ![file readable $lef] } {
    fail "$lef is missing"
  }
  set handle [open $lef]
  set macro ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
      dict set kind $macro cell
      if { [regexp {__(fill|decap|tap)} $macro] } {
        dict set kind $macro physical
      }
    } elseif { $macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height] } {
      dict set area $macro [expr {$width * $height}]
    } elseif { $macro ne "" && [regexp {^\s*CLASS\s+(\S+)(?:\s+(\w+))?} $line -> class subclass] } {
      if { $class eq "BLOCK" && [dict get $kind $macro] ne "physical" } {
        dict set kind $macro macro
      } elseif { $subclass in {SPACER WELLTAP} } {
        dict set kind $macro physical
      }
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro } {
      set macro ""
    }
  }
  close $handle
}

# COMPONENTS
if { $def eq "" } {
  fail "no layout from the clock tree on"
}
if { ![file readable $def] } {
  fail "layout $def is missing"
}
set handle [open $def]
set inside 0
set done 0
set totals [dict create cell 0.0 macro 0.0 physical 0.0 hold 0.0]
set counts [dict create cell 0 macro 0 physical 0 hold 0]
while { [gets $handle line] >= 0 } {
  if { !$inside } {
    set inside [regexp {^COMPONENTS\s} $line]
    continue
  }
  if { [regexp {^END COMPONENTS} $line] } {
    set done 1
    break
  }
  if { ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master] } {
    continue
  }
  if { ![dict exists $area $master] } {
    close $handle
    fail "$master of $instance has no size in the LEFs"
  }
  set group [dict get $kind $master]
  dict set totals $group [expr {[dict get $totals $group] + [dict get $area $master]}]
  dict incr counts $group
  if { $group eq "cell" && [regexp "^$prefix\\d+\$" $instance] } {
    dict set totals hold [expr {[dict get $totals hold] + [dict get $area $master]}]
    dict incr counts hold
  }
}
close $handle
if { !$done } {
  fail "$def has no complete COMPONENTS section"
}
if { [dict get $counts cell] == 0 } {
  fail "$def has no cells"
}

# SHARE
set cell_area [dict get $totals cell]
set hold_area [dict get $totals hold]
set share [expr {100.0 * $hold_area / $cell_area}]
puts "layout: $def"
puts [format "cells: %s, %s um2, without %s fill, tap and decap cells" \
  [grouped [dict get $counts cell]] [grouped [expr {round($cell_area)}]] [grouped [dict get $counts physical]]]
puts [format "macros: %d, %s um2, not counted" [dict get $counts macro] [grouped [expr {round([dict get $totals macro])}]]]
set verdict [expr {$share < $limit ? "passed" : "failed"}]
puts [format "hold area: %s hold buffers, %s of %s um2 cell area, %.2f%% (limit %s%%), %s" \
  [grouped [dict get $counts hold]] [grouped [expr {round($hold_area)}]] [grouped [expr {round($cell_area)}]] \
  $share $limit $verdict]
exit [expr {$verdict ne "passed"}]

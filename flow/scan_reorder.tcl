# SCAN CHAINS BY CLOCK BRANCH
# The chains were stitched by place before the tree was built, so flops next
# to each other in a chain often hang on different clock branches, and every
# such hop is a hold path across the skew between them. Each chain is
# stitched again through the same flops, grouped by the net that clocks them,
# the groups and the flops inside each taken nearest first from the scan
# input. The last flop stays last, so that no chain ends on a synchroniser's
# first stage.
proc nearest_first { items start } {
  set order {}
  set here $start
  while { [llength $items] > 0 } {
    set best 0
    set best_distance ""
    foreach item $items index [lsearch -all $items *] {
      lassign [lindex $item 1] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend order $item
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# The flop whose scan input a net reaches, directly or through buffers that
# the repairs put on the net
proc scan_successor { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 6 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SCD" } {
          return $inst
        }
        if { [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# The net that feeds a chain's first flop, past the scan input's port buffers
proc chain_head { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { [scan_successor $net] ne "" } {
      return $net
    }
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] != 1 || [[$loads getInst] findITerm X] eq "NULL" } {
      break
    }
    set net [[[$loads getInst] findITerm X] getNet]
  }
  return $net
}

set block [ord::get_db_block]
set rewired 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  set head [chain_head [$scan_in getNet]]
  set net $head
  while { [set flop [scan_successor $net]] ne "" } {
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  if { [llength $flops] < 3 } {
    utl::error FLW 970 "scan chain $chain: [llength $flops] flops found from its scan input"
  }

  set groups [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set items {}
  dict for {clock members} $groups {
    set points [lmap flop $members { lrange [[$flop findITerm CLK] getAvgXY] 1 2 }]
    lappend items [list $members [centroid $points]]
  }
  set box [$scan_in getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set order {}
  foreach group [nearest_first $items $here] {
    set members [lmap flop [lindex $group 0] { list $flop [lrange [[$flop findITerm CLK] getAvgXY] 1 2] }]
    foreach item [nearest_first $members $here] {
      lappend order [lindex $item 0]
      set here [lindex $item 1]
    }
  }
  lappend order [lindex $flops end]

  set net $head
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    if { [$scan_data getNet] ne $net } {
      $scan_data disconnect
      $scan_data connect $net
      incr rewired
    }
    set net [[$flop findITerm Q] getNet]
  }
  utl::info FLW 971 "scan chain $chain: [llength $order] flops in [dict size $groups] clock groups"
}
# Buffers that only carried a chain's old hops drive nothing now
set removed 1
set idle 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {__buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output eq "NULL" || [llength [$output getBTerms]] > 0 } {
      continue
    }
    if { [llength [lmap iterm [$output getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr idle
    }
  }
}
utl::info FLW 972 "$rewired scan inputs joined again, $idle idle buffers removed"

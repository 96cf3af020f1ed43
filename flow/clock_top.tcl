set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set ::repeater_spacing [expr {round($::env(CLOCK_REPEATER_SPACING) * [$block getDbUnitsPerMicron])}]
set ::top_cells {}
set ::tap_nets {}

proc pin_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# A clock cell centred on a point, kept inside the core
proc place_clock_cell { master name point } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {[lindex $point 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $point 1] - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::top_cells $name
  return $inst
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Drives a cell input from a net along an L-shaped path, with repeaters
# where the path is longer than the spacing; returns the repeaters.
proc wire_to { net from to name } {
  set inverted [dict get $::inversions [$net getName]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {max(int(ceil(double($length) / $::repeater_spacing)) - 1, 0)}]
  set step [expr {double($length) / ($count + 1)}]
  set corner [list [lindex $to 0] [lindex $from 1]]
  set first [expr {abs([lindex $to 0] - [lindex $from 0])}]
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr {$index * $step}]
    if { $along <= $first } {
      set direction [expr {[lindex $to 0] >= [lindex $from 0] ? 1 : -1}]
      set point [list [expr {round([lindex $from 0] + $direction * $along)}] [lindex $from 1]]
    } else {
      set direction [expr {[lindex $to 1] >= [lindex $from 1] ? 1 : -1}]
      set point [list [lindex $to 0] [expr {round([lindex $from 1] + $direction * ($along - $first))}]]
    }
    set repeater [place_clock_cell $::trunk_master ${name}_repeater$index $point]
    [$repeater findITerm A] connect $net
    set net [clock_net ${name}_repeated$index]
    [$repeater findITerm Y] connect $net
    set inverted [expr {!$inverted}]
  }
  dict set ::inversions [$net getName] $inverted
  return $net
}

# Ends a trunk path at a cell input, with one more inverter where the path
# has inverted the clock an odd number of times
proc end_at { net load name } {
  if { [dict get $::inversions [$net getName]] } {
    lassign [[$load getInst] getLocation] x y
    set inverter [place_clock_cell $::trunk_master ${name}_restore [list $x $y]]
    [$inverter findITerm A] connect $net
    set net [clock_net ${name}_restored]
    [$inverter findITerm Y] connect $net
  }
  $load connect $net
}

# Splits the taps in four by two halvings across the wider spread until each
# branch holds one tap. A branch point is the point of its taps' box nearest
# to the point that feeds it, so that every tap is reached along a shortest
# path.
proc halves { taps } {
  set xs [lmap tap $taps { lindex $tap 1 0 }]
  set ys [lmap tap $taps { lindex $tap 1 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $taps]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

proc grow_trunk { net from taps name } {
  if { [llength $taps] == 1 } {
    lassign [lindex $taps 0] tap point
    end_at [wire_to $net $from $point $name] [$tap findITerm A] $name
    return
  }
  set parts {}
  foreach half [halves $taps] {
    if { [llength $half] > 1 && [llength $taps] > 3 } {
      lappend parts {*}[halves $half]
    } else {
      lappend parts $half
    }
  }
  foreach part $parts side [lsearch -all $parts *] {
    if { [llength $part] == 1 } {
      grow_trunk $net $from $part ${name}_$side
      continue
    }
    set xs [lmap tap $part { lindex $tap 1 0 }]
    set ys [lmap tap $part { lindex $tap 1 1 }]
    set point [list \
      [expr {min(max([lindex $from 0], [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
      [expr {min(max([lindex $from 1], [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
    set branch [place_clock_cell $::trunk_master ${name}_$side $point]
    set feed [wire_to $net $from $point ${name}_$side]
    [$branch findITerm A] connect $feed
    set branch_net [clock_net ${name}_${side}_out]
    [$branch findITerm Y] connect $branch_net
    dict set ::inversions [$branch_net getName] [expr {![dict get $::inversions [$feed getName]]}]
    grow_trunk $branch_net $point $part ${name}_$side
  }
}

# Halves a set of points across its wider spread until each part holds at
# most size points within span on each axis; returns each part's centroid and
# its points' indexes.
proc cluster { points size { span 1e12 } } {
  set parts [list [lsearch -all $points *]]
  set done {}
  while { [llength $parts] > 0 } {
    set parts [lassign $parts part]
    set xs [lmap index $part { lindex $points $index 0 }]
    set ys [lmap index $part { lindex $points $index 1 }]
    if { [llength $part] == 1 || ([llength $part] <= $size && \
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span && \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span) } {
      lappend done $part
      continue
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{points axis a b} {
      expr {[lindex $points $a $axis] - [lindex $points $b $axis]}
    }} $points $axis] $part]
    set half [expr {[llength $sorted] / 2}]
    lappend parts [lrange $sorted 0 $half-1] [lrange $sorted $half end]
  }
  list [lmap part $done { centroid [lmap index $part { lindex $points $index }] }] $done
}

# CLOCK GATES AT THEIR REGISTERS
# Synthesis leaves the gates where placement put them, up to 500 um from
# their registers. Each gate is moved to its registers' centroid, so that its
# branch is short and shallow; legalizing follows the tree.
set moved_gates 0
foreach port {clk s_axi_aclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match *lclkp* [[$inst getMaster] getName]] } {
      continue
    }
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { ![$load isInputSignal] } continue
      pin_place $load
    }]
    set point [centroid $loads]
    $inst setLocation [expr {[lindex $point 0] - [[$inst getMaster] getWidth] / 2}] \
      [expr {[lindex $point 1] - [[$inst getMaster] getHeight] / 2}]
    incr moved_gates
  }
}
utl::info FLW 960 "$moved_gates clock gates moved to their registers"

# GATED BRANCHES
# The builder grows three to five levels under a gate of 60 to 160
# registers. Each gate instead drives leaves of at most CLOCK_LEAF_SIZE
# registers within CLOCK_LEAF_SPAN, placed at their centroids, and a gate with
# CLOCK_GATE_LOADS registers or fewer drives them itself. Sign-off holds
# register clock pins to 150 ps of slew at the typical corner, which a
# clkbuf_8 meets up to about 75 fF and sdlclkp_4, which every gate becomes,
# only up to 45 fF. The span keeps a gate's
# own wire short: an arbiter's decision gate drove its 20 registers across
# 386 fF, over sdlclkp_4's limit, and eight leaves over an OPEN ingress
# band took 357 fF, where four leaves of 23 are enough.
set ::gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_count 0
foreach port {clk s_axi_aclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set gate [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match *lclkp* [[$gate getMaster] getName]] } {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [lmap load [$gated_net getITerms] { if { [$load isInputSignal] } { set load } else { continue } }]
    set span [expr {$::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
    lassign [cluster [lmap load $loads { pin_place $load }] $::env(CLOCK_LEAF_SIZE) $span] centres members
    $gate swapMaster $::gate_master
    if { [llength $centres] == 1 && [llength $loads] <= $::env(CLOCK_GATE_LOADS) } {
      continue
    }
    foreach centre $centres group $members {
      if { [llength $group] == 0 } {
        continue
      }
      set leaf [place_clock_cell $::tap_master clock_leaf_$leaf_count $centre]
      set leaf_net [clock_net clock_leaf_${leaf_count}_out]
      [$leaf findITerm X] connect $leaf_net
      [$leaf findITerm A] connect $gated_net
      foreach index $group {
        set load [lindex $loads $index]
        $load disconnect
        $load connect $leaf_net
      }
      incr leaf_count
    }
  }
}
utl::info FLW 965 "$leaf_count leaves under the clock gates"

# CORE CLOCK PORT BUFFER
# The wire from the clk pin into the core broke the antenna rule on met4,
# where no bridge to a higher layer is allowed, so a buffer beside the pin
# drives it.
proc beside_port { port } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3000)}]
  return [list $x $y]
}

set port_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$port_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
set port_point [beside_port clk]
set port_buffer [place_clock_cell $::tap_master clk_port_buffer $port_point]
[$port_buffer findITerm A] connect $port_net
set root_net [clock_net clk_port_buffered]
[$port_buffer findITerm X] connect $root_net

# TAPS
# The core clock's sinks (register and SRAM clock pins, and the gates) are
# grouped by place, and each group gets a tap at its centroid, which the tree
# builder then grows a tree from. A group that spread over the SRAM field made
# the builder grow nine levels under its tap, so a group also keeps within
# CLOCK_TAP_SPAN.
lassign [cluster [lmap iterm $sinks { pin_place $iterm }] $::env(CLOCK_TAP_SINKS) \
  [expr {$::env(CLOCK_TAP_SPAN) * [$block getDbUnitsPerMicron]}]] centres members
set taps {}
foreach centre $centres group $members number [lsearch -all $centres *] {
  if { [llength $group] == 0 } {
    continue
  }
  set tap [place_clock_cell $::tap_master clock_tap_$number $centre]
  set tap_net [clock_net clock_tap_${number}_out]
  [$tap findITerm X] connect $tap_net
  foreach index $group {
    set iterm [lindex $sinks $index]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend taps [list $tap $centre]
  lappend ::tap_nets [$tap_net getName]
}
utl::info FLW 961 "[llength $taps] taps for [llength $sinks] core clock sinks"

# TRUNK
# The trunk is built of clkinv_8, which takes about 0.55 ns a millimetre at
# the slow corner where clkbuf_8 takes 0.85. A branch cell drives up to four
# wires of up to the repeater spacing, and at 600 um the root and the first
# branch had 0.55 to 0.64 ns of slew on the placement estimate.
set ::inversions [dict create [$root_net getName] 0]
grow_trunk $root_net $port_point $taps clock_trunk
utl::info FLW 962 "[llength $::top_cells] cells in the clock top"
set_dont_touch [get_cells $::top_cells]

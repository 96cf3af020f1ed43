set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the input port that a clock pin's net comes from, through
# buffers, inverters and clock gates.
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next == "NULL" } {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# A flop whose D comes straight from a flop of another clock, or from a
# flop outside the chains, is the first stage of a synchroniser.
proc first_stage { inst domain_of } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set source [$driver getInst]
  if { [$source findITerm CLK] == "NULL" } {
    return 0
  }
  if { ![dict exists $domain_of [$source getName]] } {
    return 1
  }
  return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
}

# Orders flops in horizontal stripes from the top down, each stripe run
# the other way from the one before, starting at the side of the scan input.
proc serpentine { insts start_x } {
  set points {}
  set min_x 1e12
  set max_x -1e12
  set min_y 1e12
  set max_y -1e12
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {max(1.0, ($max_x - $min_x) * ($max_y - $min_y))}]
  set stripe [expr {min(100.0 * $dbu, max(10.0 * $dbu, sqrt(3.0 * $area / [llength $insts])))}]
  set stripes [dict create]
  foreach point $points {
    dict lappend stripes [expr {int(($max_y - [lindex $point 2]) / $stripe)}] $point
  }
  set rightward [expr {$start_x < ($min_x + $max_x) / 2}]
  set order {}
  foreach index [lsort -integer [dict keys $stripes]] {
    set points [lsort -real -index 1 [dict get $stripes $index]]
    if { !$rightward } {
      set points [lreverse $points]
    }
    foreach point $points {
      lappend order [lindex $point 0]
    }
    set rightward [expr {!$rightward}]
  }
  return $order
}

# Splits loads into clusters of at most fanout, halving along the longer
# side, and drives each cluster from a buffer at its centre.
proc buffer_loads { loads fanout master prefix } {
  if { [llength $loads] <= $fanout } {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    set index [incr ::scan_enable_buffers]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm [lindex $::buffer_ports 1]] connect $net
    return [list [$buffer findITerm [lindex $::buffer_ports 0]]]
  }
  set xs {}
  set ys {}
  set points {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set inputs {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set part_loads {}
    foreach point $part {
      lappend part_loads [lindex $point 0]
    }
    lappend inputs {*}[buffer_loads $part_loads $fanout $master $prefix]
  }
  return $inputs
}

# SCAN FLOPS BY CLOCK
set core_clock_port clk
set axi_clock_port s_axi_aclk
set domain_of [dict create]
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict set domain_of [$inst getName] $port
  if { $port eq $core_clock_port } {
    lappend core_flops $inst
  } elseif { $port eq $axi_clock_port } {
    lappend axi_flops $inst
  } else {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from '$port'"
  }
}

# CHAINS
# The core flops are cut by x into equal chains, one for each core scan
# port; the AXI flops form the last chain.
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
set core_chains [expr {$chains - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -real -index 1 $by_x]
set count [llength $by_x]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set members($chain) {}
  foreach pair [lrange $by_x [expr {$chain * $count / $core_chains}] \
                  [expr {($chain + 1) * $count / $core_chains - 1}]] {
    lappend members($chain) [lindex $pair 0]
  }
}
set members($core_chains) $axi_flops

for { set chain 0 } { $chain < $chains } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_box [$scan_in getBBox]
  set order [serpentine $members($chain) [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

  # Move a synchroniser's first stage off the end of the chain.
  for { set last [expr {[llength $order] - 1}] } { $last > 0 } { incr last -1 } {
    if { ![first_stage [lindex $order $last] $domain_of] } {
      break
    }
  }
  if { $last < [llength $order] - 1 } {
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
  }

  # Stitch: scan_in, SCD to Q down the chain, then scan_out.
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
  }
  # The chain ends through an AND with scan_en, so that scan_out stays low
  # in functional mode as the RTL has it, instead of showing the last flop.
  # The gate goes to the point of the core nearest its pin, on any edge.
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$chain"]
  set out_box [$scan_out getBBox]
  set core [$block getCoreArea]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  set x [expr {([$out_box xMin] + [$out_box xMax] - $gate_width) / 2}]
  set y [expr {([$out_box yMin] + [$out_box yMax] - $gate_height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $gate_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $gate_height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $net
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net

  # The tie (and any port buffer) that held scan_out low goes.
  while { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set iterms [$old_net getITerms]
    if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
      break
    }
    set driver [[lindex $iterms 0] getInst]
    set next "NULL"
    set shared 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      } elseif { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $old_net } {
        set shared 1
      }
    }
    if { $shared } {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  utl::info FLW 932 "scan chain $chain: [llength $order] flops"
}

# SCAN ENABLE TREE
# Whatever buffering scan_en already has (the port buffer, repair during
# timing-driven placement, which may use inverter pairs) is taken out, and
# its loads are driven again from the port through a tree built by
# location. A load behind an odd number of inverters gets its own tree
# under one inverter.
set ::buffer_ports {A X}
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set enable_net [[$block findBTerm scan_en] getNet]
set loads(0) {}
set loads(1) {}
set old_cells {}
set nets [list [list $enable_net 0]]
while { [llength $nets] > 0 } {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] -> kind] } {
      lappend loads($parity) $iterm
      continue
    }
    lappend old_cells $inst
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend nets [list [$output getNet] [expr {$kind in {inv clkinv} ? !$parity : $parity}]]
      }
    }
  }
}
foreach parity {0 1} {
  foreach iterm $loads($parity) {
    $iterm disconnect
  }
}
foreach inst $old_cells {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}

set ::scan_enable_buffers 0
set fanout 20
foreach parity {0 1} {
  set root $enable_net
  if { $parity && [llength $loads(1)] > 0 } {
    set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_4] scan_enable_inverter]
    lassign [centre [[lindex $loads(1) 0] getInst]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $enable_net
    set root [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm Y] connect $root
  }
  set level $loads($parity)
  while { [llength $level] > $fanout } {
    set level [buffer_loads $level $fanout $buffer_master scan_enable_tree]
  }
  foreach iterm $level {
    $iterm disconnect
    $iterm connect $root
  }
}
utl::info FLW 933 "scan_en drives [llength $loads(0)] loads through $::scan_enable_buffers buffers, in place of [llength $old_cells] cells"

# The new buffers join the supply nets by the grid's connection rules.
global_connect

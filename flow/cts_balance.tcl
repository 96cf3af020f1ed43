set block [ord::get_db_block]

set ::axi_delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]

# AXI ROOT DELAY
# The AXI tree is built alone and is far shallower than the core tree. A
# chain of clkbuf_2 between the s_axi_aclk port and the root of its tree
# brings its mean arrival at the slow corner to the core tree's, so that the
# crossing paths need no hold cells.
# The chain stands beside the pin, for the same reason as the port buffer.
set ::axi_root [beside_port s_axi_aclk]

estimate_parasitics -placement
set ::core_mean [mean_clock_arrival core_clk slow]

proc axi_lag {} {
  estimate_parasitics -placement
  expr {$::core_mean - [mean_clock_arrival axi_clk slow]}
}

# Puts a new stage between the port and the chain
proc add_delay_stage { index } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm s_axi_aclk] getNet]
  set inst [odb::dbInst_create $block $::axi_delay_master axi_clock_delay_$index]
  $inst setLocation {*}$::axi_root
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block axi_clock_delayed_$index]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $port_net
  return $inst
}

set delay_chain {}
set lag [axi_lag]
utl::info FLW 941 "AXI tree arrives [format %.3f $lag] ns before the core tree"
set stage_delay 0.0
while { $lag > $stage_delay / 2 && [llength $delay_chain] < 40 } {
  lappend delay_chain [add_delay_stage [llength $delay_chain]]
  set new_lag [axi_lag]
  set stage_delay [expr {$lag - $new_lag}]
  set lag $new_lag
}
if { $lag < -$stage_delay / 2 && [llength $delay_chain] > 0 } {
  set last [lindex $delay_chain end]
  set inner_net [[$last findITerm X] getNet]
  set outer_net [[$last findITerm A] getNet]
  foreach iterm [$inner_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $outer_net
    }
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $inner_net
  set delay_chain [lrange $delay_chain 0 end-1]
  set lag [axi_lag]
}
foreach inst $delay_chain {
  set_dont_touch [get_cells [$inst getName]]
}
global_connect
utl::info FLW 942 "[llength $delay_chain] clkbuf_2 at the AXI root leave it [format %.3f $lag] ns before the core tree"

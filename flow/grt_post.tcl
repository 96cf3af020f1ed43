# ANTENNAS
# Repaired first, so that the repeaters and diodes that the repair adds count
# in the repairs of slew and load below. The ratio margin covers the SRAM
# inputs, whose gate area is only an estimate.
repair_antennas -ratio_margin 30
check_placement -verbose

# CLOCK BUFFER INPUTS
# Diodes and load gates may not stay on a clock net, and met4 has no layer
# above it for a jumper, so a long met4 clock wire into a clkbuf_2 or clkbuf_4
# was left breaking the rule after detailed routing. Each clock net that the
# repair gave such cells gets its small clock buffers made clkbuf_8, whose
# input gate is twice as large, and loses those cells here, so that no stage's
# netlist has them on a clock net. Only the resized cells move in the
# legalization.
set block [ord::get_db_block]
set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set protected_clocks {}
set clock_antenna_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sky130_fd_sc_hd__diode_2" } {
    set net [[$inst findITerm DIODE] getNet]
  } elseif { [string match antload* [$inst getName]] } {
    set net [[$inst findITerm A] getNet]
  } else {
    continue
  }
  if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
    lappend clock_antenna_cells $inst
    if { [lsearch $protected_clocks $net] < 0 } {
      lappend protected_clocks $net
    }
  }
}
set upsized {}
foreach net $protected_clocks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__clkbuf_[24]$} [[$inst getMaster] getName]] } {
      lappend upsized $inst
    }
  }
}
if { [llength $clock_antenna_cells] > 0 } {
  global_route -start_incremental
  foreach inst $clock_antenna_cells {
    odb::dbInst_destroy $inst
  }
  foreach inst $upsized {
    $inst swapMaster $strong_buffer
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch $upsized $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  global_route -end_incremental
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 953 "[llength $upsized] clock buffers on [llength $protected_clocks] clock nets with antenna cells made clkbuf_8, [llength $clock_antenna_cells] antenna cells taken off"

# OUTPUT PORT WIRES
# The nets of output ports sat out the stage's repairs, so that hold cells went
# ahead of the port buffers. They, and any hold cell or antenna repeater that
# drives too long a wire, are repaired for slew and load now, on the global
# routes.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
    lappend port_nets [[$bterm getNet] getName]
  }
}
unset_dont_touch [get_nets $port_nets]

# The repairs pass over nets that case analysis holds constant, and the
# constraints hold scan_en and test_mode. An upper level of the scan enable
# tree was left with 2.1 ns of slew at the slow corner, which sign-off counts
# in either mode. The case analysis is lifted while the design is repaired.
# The slew margin covers part of what extraction finds on long wires over the
# estimates of global routing, where sign-off read up to 40% more slew.
proc repair_all_nets {} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design -slew_margin 30 -cap_margin 15 -verbose
  set_case_analysis 0 $held
}

estimate_parasitics -global_routing
global_route -start_incremental
repair_all_nets

# The repair resizes some cells on short paths, so hold is mended once more,
# again ahead of the port buffers. The loads that new hold cells add are then
# repaired, and hold is mended last, which leaves a few cells to add.
proc mend_hold { port_nets } {
  set_dont_touch [get_nets $port_nets]
  repair_timing_helper -hold
  unset_dont_touch [get_nets $port_nets]
}
mend_hold $port_nets
repair_all_nets
mend_hold $port_nets
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# BARRED LOAD GATES
# Antenna repair picks its load gates without the don't-use list; a barred
# clkinv_1 becomes the inv_1 of the same footprint, which the router then
# connects again.
set block [ord::get_db_block]
set swapped 0
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]
global_route -start_incremental
foreach inst [$block getInsts] {
  if { [string match antload* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkinv_1" } {
    $inst swapMaster $inverter
    set net [[$inst findITerm A] getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr swapped
  }
}
global_route -end_incremental
utl::info FLW 952 "$swapped antenna load gates moved off barred cells"

# CLOCK NET ANTENNAS
# Only clock buffers, inverters and clock gates may sit on a clock net, so
# the diodes and load gates that antenna repair put there are taken out and
# those nets are mended with metal bridges instead.
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" } {
    set net [[$inst findITerm DIODE] getNet]
  } elseif { [string match antload* [$inst getName]] } {
    set net [[$inst findITerm A] getNet]
  } else {
    continue
  }
  if { $net eq "NULL" } {
    continue
  }
  set clocked [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set clocked 1
    }
  }
  if { $clocked } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 951 "$removed antenna cells taken off clock nets"

if { $removed + $swapped > 0 } {
  repair_antennas -jumper_only
  detailed_route {*}$::all_args
}


# CLOCK NET SLEW
set ::slew_kinds clock
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] route_slew.tcl]

# CLOCK TRIM
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] clock_trim.tcl]

# SLEW REPAIR
set ::slew_kinds data
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] route_slew.tcl]

# SETUP SIZING
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] route_setup.tcl]

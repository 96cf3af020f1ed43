# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

# SRAM CLOCK PINS
# Each SRAM clock pin has a leaf of its own, and clkbuf_2 leaves there gave
# up to 170 ps of slew at the typical corner, where no register clock pin had
# over 120 ps. Every leaf that drives an SRAM clock pin becomes a clkbuf_8, so
# that the SRAMs, whose timing view is typical only, see edges as sharp as
# the registers do.
set strong_leaf [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set resized_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^clk\d$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [regexp {__clkbuf_[124]$} [[[$driver getInst] getMaster] getName]] } {
      [$driver getInst] swapMaster $strong_leaf
      incr resized_leaves
    }
  }
}
utl::info FLW 943 "$resized_leaves SRAM clock leaves made clkbuf_8"

# TREE BALANCE
source [file join [file dirname $::env(POST_CTS_TCL)] clock_balance.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] cts_balance.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] scan_reorder.tcl]
detailed_placement

# The reference registers of the port budgets are chosen again on the
# balanced trees
source $::env(FUNCTIONAL_SDC)

# OUTPUT PORT WIRES
# Hold repair puts its delay cell at the driver of the net that it pads, and on
# an output that driver is the port buffer, so a buf_1 would take over the long
# wire to the pin and break its slew and load limits. The port nets are left
# alone here and at global route, and the padding goes ahead of the buffer.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
    lappend port_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]

# SETUP AND HOLD AT BOTH CORNERS
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

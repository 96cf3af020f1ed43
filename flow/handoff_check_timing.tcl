# NETLIST, PARASITICS AND CONSTRAINTS

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library [string map [list % $corner] $::env(HANDOFF_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner [string map [list % $corner] $::env(HANDOFF_SPEF)]
}
read_sdc $::env(HANDOFF_SDC)
set_operating_conditions -analysis_type on_chip_variation

# ANNOTATION

# Only drivers without a load (unread inputs, the antenna loads' outputs) and tie cells may lack
# parasitics, since none of them drives a wire.
set failures {}
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set lines [split $report "\n"]
puts [lindex $lines 0]
if { ![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated] } {
  lappend failures "the annotation report was not read: [lindex $lines 0]"
}
foreach name [lmap line [lrange $lines 1 end] { string trim $line }] {
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  if { [llength [get_ports -quiet $name]] } {
    set net [get_nets -quiet $name]
    set driver 0
  } else {
    set pin [get_pins $name]
    if { [string match *__conb_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver 1
  }
  if { $net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] > $driver } {
    lappend failures "$name drives a wire without parasitics"
  }
}

# SLACK

# The worst slacks must be those that sign-off found with the project's own constraints
package require json
set figures [dict get [json::json2dict [read [open $::env(HANDOFF_SIGNOFF_REPORT)]]] figures]
set mode $::env(HANDOFF_MODE)
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set slack [sta::worst_slack -$side -corner $corner]
    set judged [dict get $figures ${check}_slack_${mode}_${corner}_ns]
    puts [format "timing: %s %s at %s, worst slack %.3f ns, %.3f ns at sign-off" $mode $check $corner $slack $judged]
    if { abs($slack - $judged) > $::env(HANDOFF_SLACK_TOLERANCE) } {
      lappend failures "$check slack at $corner differs from sign-off's by more than $::env(HANDOFF_SLACK_TOLERANCE) ns"
    }
  }
}

# RESULT

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
set checked "$mode at [join $corners { and }]"
if { [llength $failures] } {
  puts "timing check of $checked: [llength $failures] faults, failed"
  exit 1
}
puts "timing check of $checked: passed"

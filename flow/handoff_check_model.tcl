# MODELS

set corners $::env(HANDOFF_CORNERS)
set top $::env(HANDOFF_TOP)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [string map [list % $corner] $::env(HANDOFF_MODEL)]
}

# WRAPPER

# The chip's view of the block: one instance of the model, every pin on a port of its own
set cell [lindex [get_lib_cells */$top] 0]
set ports {}
set declarations {}
set connections {}
set pins [$cell liberty_port_iterator]
while { [$pins has_next] } {
  set pin [$pins next]
  if { [$pin is_pwr_gnd] } {
    continue
  }
  set name [$pin name]
  regexp {(\[\d+:\d+\])$} [$pin bus_name] -> range
  if { ![$pin is_bus] } {
    set range ""
  }
  lappend ports $name
  lappend declarations "  [get_property $pin direction] $range $name;"
  lappend connections ".$name\($name\)"
}
set wrapper [file join $::env(HANDOFF_WORK) ${top}_model_top.v]
set file [open $wrapper w]
puts $file "module ${top}_model_top ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${top}_model_top

# CLOCKS AND PORTS

set period 12.5
create_clock -name core_clk -period $period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0.0 $period] [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]

# ARCS

# The fast model must be the faster one at the outputs, which a model that took the slow
# corner's delays is not
set failures {}
set arcs [llength [$cell timing_arc_sets]]
puts "model: $top, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, $arcs arc sets"
foreach corner $corners {
  set ends [find_timing_paths -to [all_outputs] -path_delay max -corner $corner]
  dict set output $corner [expr {$period - [get_property [lindex $ends 0] slack]}]
  set ends [find_timing_paths -from $data_inputs -path_delay max -corner $corner]
  set setup [get_property [lindex $ends 0] slack]
  set ends [find_timing_paths -from $data_inputs -path_delay min -corner $corner]
  set hold [get_property [lindex $ends 0] slack]
  puts [format "model: %s, clock to output %.3f ns at most, with inputs at the clock edge setup slack %.3f ns and hold slack %.3f ns" \
    $corner [dict get $output $corner] $setup $hold]
}
if { $arcs == 0 } {
  lappend failures "the model has no timing arcs"
}
lassign $corners slow fast
if { [dict get $output $fast] >= [dict get $output $slow] } {
  lappend failures "clock to output is no shorter at $fast than at $slow"
}

# RESULT

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  puts "model check: [llength $failures] faults, failed"
  exit 1
}
puts "model check: passed"

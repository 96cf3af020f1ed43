# Clock arrivals of a routed layout at one corner, for the clock trim. The
# layout is filled as the finishing stage fills it and extracted with the
# kit's rules and cut resistances, as at sign-off.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# EXTRACTION
density_fill -rules $::env(FILL_CONFIG)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef

# CLOCKS
# Measured from the clock pins, as the project's clock figures are
create_clock -name core_clk -period 12.5 [get_ports clk]
create_clock -name axi_clk -period 25.0 [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]

proc arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  if { ![regexp {\((core_clk|axi_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# REGISTER GROUPS
set crossing [dict create]
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      dict set crossing [get_full_name [$pin instance]] 1
    }
  }
}

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { [regexp {^(phy|pt|s_axi)_} $name] && $name ne "s_axi_aclk" } {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if { [regexp {^(phy|pt|s_axi)_} [get_full_name $port]] } {
    lappend data_outputs $port
  }
}
set port_cells [dict create]
foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $inst] 1
}

# ARRIVALS
# One line a register clock pin: clock, arrival, crossing, port
# One line an SRAM clock pin: clock, arrival
set channel [open $::env(OUT).txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [get_property [$pin instance] is_macro] } {
    set found [arrival $pin]
    if { $found ne {} } {
      puts $channel [list sram [get_full_name $pin] {*}$found]
    }
    continue
  }
  set found [arrival $pin]
  if { $found eq {} } {
    continue
  }
  set inst [get_full_name [$pin instance]]
  puts $channel [list register [get_full_name $pin] {*}$found [dict exists $crossing $inst] \
    [dict exists $port_cells $inst]]
}
foreach pin [get_pins axi_clock_delay_*/A] {
  set found [arrival $pin]
  if { $found ne {} } {
    puts $channel [list chain [get_full_name $pin] {*}$found]
  }
}
close $channel
puts "clock trim measure: [dict size $crossing] crossing and [dict size $port_cells] port cells written"

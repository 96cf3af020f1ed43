# Slew of a routed layout at the slow corner, for the slew repair. The layout
# is filled and extracted as the clock trim measures it.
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
read_sdc $::env(SDC)

# PINS OVER THE AIM
# The design's limit is lowered to the aim, so that the timer lists every pin
# over it. SRAM pins keep their own limit in the constraints and are skipped.
set_max_transition $::env(AIM) [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
set channel [open $::env(OUT).txt w]
set listed [dict create]
foreach line [split $text \n] {
  if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack] } {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set port [get_ports -quiet $name]
  if { $port ne "" } {
    set net [get_nets $name]
  } else {
    set pin [get_pins -quiet $pattern]
    if { [llength $pin] != 1 } {
      error "slew measure: no single pin named $name"
    }
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    set net [get_nets -of_objects $pin]
  }
  dict set listed $name [list over $name $slew [[sta::sta_to_db_net $net] getName]]
}
dict for {name line} $listed {
  puts $channel $line
}
close $channel
puts "slew measure: [dict size $listed] pins over $::env(AIM) ns"

# SETUP PATHS UNDER THE AIM
# Asked for by the setup sizing after the slew repair. On every path below the
# aim, a cell whose own delay exceeds the given stage delay is listed for
# sizing, and a net whose wire delay exceeds it is listed for a repeater.
if { [info exists ::env(SETUP_AIM)] } {
  # The port budgets are set again from the constraints, on this extraction's
  # mean clock arrivals, as sign-off sets them.
  source $::env(FUNCTIONAL_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FUNCTIONAL_SDC)
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $::env(SETUP_AIM) -fields {slew cap input_pin} -digits 4
  }
  set channel [open $::env(OUT).setup.rpt w]
  puts $channel $text
  close $channel
  set channel [open $::env(OUT).setup.txt w]
  set listed [dict create]
  set paths 0
  foreach line [split $text \n] {
    if { [regexp {^\s+[-0-9.]+\s+slack \((MET|VIOLATED)\)$} $line] } {
      incr paths
      continue
    }
    if { [regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)$} \
           $line -> delay inst pin master] } {
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} $inst]]
      if { $delay < $::env(SETUP_STAGE) || [llength $cell] != 1 } {
        continue
      }
      set inst [[sta::sta_to_db_inst $cell] getName]
      if { ![dict exists $listed $inst] } {
        dict set listed $inst [list size $inst $master $delay]
      }
    } elseif { [regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)$} \
                 $line -> delay name master] } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if { $delay < $::env(SETUP_STAGE) || [llength $pin] != 1 } {
        continue
      }
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      if { ![dict exists $listed $net] } {
        dict set listed $net [list wire $net $master $delay]
      }
    }
  }
  dict for {name line} $listed {
    puts $channel $line
  }
  close $channel
  puts "setup measure: $paths paths under $::env(SETUP_AIM) ns, [dict size $listed] slow stages and wires"
}

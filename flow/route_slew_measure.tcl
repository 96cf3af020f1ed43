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

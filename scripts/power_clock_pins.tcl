set out_dir $::env(POWER_OUT_DIR)

# SIGN-OFF POWER SESSION
# Same libraries, layout, parasitics, port loads and activity as the sign-off's own power run
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# The annotation fills an array in the namespace of the sign-off's scripts
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# CONNECTIONS
set block [ord::get_db_block]
set table [open $out_dir/nets.tsv w]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if { [$iterm isOutputSignal] } {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads port:[$bterm getName]
    } else {
      lappend drivers port:[$bterm getName]
    }
  }
  puts $table [join [list [string map {\\ {}} [$net getName]] [join $drivers " "] [join $loads " "]] \t]
}
close $table

# REGISTERS
set registers [dict create]
set handle [open $::env(POWER_REGISTERS)]
while { [gets $handle name] >= 0 } {
  dict set registers $name 1
}
close $handle

set scene [sta::cmd_scene]
set flops {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if { [dict exists $registers $name] } {
    lappend flops $name $inst [sta::instance_power $inst $scene]
  }
}

# CLOCK PIN ALONE
# Every other pin of a flop keeps its duty but stops toggling, so that the flop's
# internal power is left with the clock pin's own tables. The duty is taken from
# the annotation itself, because the activity property rounds it.
set clock_density [dict create]
foreach {name inst before} $flops {
  dict set clock_density $name ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if { ![info exists ::so::activity($key)] } {
      puts "power clock pins: $key has no activity"
      exit 1
    }
    lassign $::so::activity($key) density duty
    if { [get_property $pin is_register_clock] } {
      dict set clock_density $name $density
    } else {
      sta::set_power_pin_activity $pin 0 $duty
    }
  }
}

set table [open $out_dir/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_pin_internal_w\tclock_density"
foreach {name inst before} $flops {
  set after [sta::instance_power $inst $scene]
  puts $table [join [list $name [get_property $inst ref_name] [lindex $before 0] [lindex $after 0] \
    [dict get $clock_density $name]] \t]
}
close $table
puts "power clock pins: [expr {[llength $flops] / 3}] registers"

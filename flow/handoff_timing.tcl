# LIBRARIES AND LAYOUT

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library [string map [list % $corner] $::env(HANDOFF_LIBS)] {
    read_liberty -corner $corner $library
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# PARASITICS AND CONSTRAINTS

# The port budgets follow the tree's mean arrival, which the SDC measures on these parasitics
foreach corner $corners {
  read_spef -corner $corner [string map [list % $corner] $::env(HANDOFF_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
report_checks -path_delay min_max -format summary

# VIEW

set top [[ord::get_db_block] getName]
switch $::env(HANDOFF_VIEW) {
  model {
    write_timing_model -library_name ${top}_[lindex $corners 0] -cell_name $top $::env(HANDOFF_OUT)
  }
  sdc {
    write_sdc -digits 6 $::env(HANDOFF_OUT)
  }
}

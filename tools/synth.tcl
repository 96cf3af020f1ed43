set out $::env(SYNTH_DIR)
file mkdir $out

# LIBRARIES

read_liberty $::env(SYNTH_SLOW_LIB)
read_liberty $::env(SYNTH_MACRO_LIB)

set channel [open $::env(CELL_LIST_DONT_USE)]
set barred [split [string trim [read $channel]] \n]
close $channel
if {[llength $barred] < 100} {
    error "don't-use list $::env(CELL_LIST_DONT_USE) holds only [llength $barred] cells"
}
# Registers with an enable pin have no scan twin on the approved list, so every register is a plain flip-flop
set_dont_use [concat $barred {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1}]

# Wires from the process, not the library's wire load model
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
read_lef $::env(SYNTH_MACRO_LEF)

set_thread_count $::env(SYNTH_THREADS)

# REGISTERS

# Every register of the text stays under its own name and polarity, so that the sign-off RTL check
# and the equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN

# Units stay as modules for the count, with logic optimised across their borders
set_keep_hierarchy -all -across

set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# RESULTS

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_hints $out/hints
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v

#!/usr/bin/env tclsh

array set option $argv
foreach name {-reference -netlist -hints -top -libs -clocks -wall -out} {
    if {![info exists option($name)]} {
        puts stderr "eqcheck_job.tcl: $name is missing"
        exit 2
    }
}
set out $option(-out)
set inputs $out/in
file mkdir $inputs

# INPUTS

file copy -force $option(-reference) $inputs/reference.v
file copy -force $option(-reference).boxes $inputs/reference.v.boxes
file copy -force $option(-hints) $inputs/hints
set libs {}
foreach lib $option(-libs) {
    file copy -force $lib $inputs/[file tail $lib]
    lappend libs in/[file tail $lib]
}

# The layout drives scan_out from the chains, which the RTL ties low, so the copy keeps it as a wire
set channel [open $option(-netlist)]
set text [read $channel]
close $channel
set header_end [string first ");" $text]
set header [string range $text 0 $header_end-1]
set ports [lmap port [split [string range $header [string first "(" $header]+1 end] ","] {string trim $port}]
set kept [lsearch -all -inline -not -exact $ports scan_out]
if {[llength $kept] != [llength $ports] - 1} {
    puts stderr "eqcheck_job.tcl: no scan_out port in $option(-netlist)"
    exit 2
}
set header "[string range $header 0 [string first "(" $header]][join $kept ",\n    "]"
set body [string range $text $header_end end]
if {![regsub {\n\s*output\s+\[7:0\]\s+scan_out\s*;} $body "\n wire \[7:0\] scan_out;" body]} {
    puts stderr "eqcheck_job.tcl: no scan_out declaration in $option(-netlist)"
    exit 2
}
set channel [open $inputs/netlist.v w]
puts -nonewline $channel $header$body
close $channel

# An unknown in the RTL is free only where the reference has none to hide
set golden_x free
if {[file exists $option(-reference).found]} {
    set channel [open $option(-reference).found]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
    }
    close $channel
}

# JOB

set channel [open $out/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$option(-top)'"
puts $channel "verilog_design2_top: '$option(-top)'"
puts $channel "liberty_files: \[[join $libs {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $option(-clocks) {, }]\]"
# Two clocks, so pulses and crossings are left to the crossing check of sign-off
puts $channel "control_rule: off"
# Scan shift is off; the chains are compared in functional mode only
puts $channel "constants: {scan_en: 0}"
puts $channel "ignored_cells: \[sky130_fd_sc_hd__tapvpwrvgnd_1\]"
puts $channel "hints: \['in/hints'\]"
puts $channel "threads: 8"
puts $channel "budget_wall_s: $option(-wall)"
puts $channel "report_json: report.json"
close $channel
puts "eqcheck job in $out/job.yaml, golden_x $golden_x"

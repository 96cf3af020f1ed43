#!/usr/bin/env tclsh

# LIBRARY AND RULES

if {![info exists env(PDK_ROOT)]} {
    puts stderr "cell_list: PDK_ROOT is not set"
    exit 2
}
set kit_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set liberty_file $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set lef_file $kit_dir/lef/sky130_fd_sc_hd.lef
set prefix sky130_fd_sc_hd__
set macros {sky130_sram_1kbyte_1rw1r_32x256_8}
set clock_cells {clkbuf_2 clkbuf_4 clkbuf_8 clkinv_2 clkinv_4 clkinv_8 sdlclkp_1 sdlclkp_2 sdlclkp_4}

proc read_library {} {
    global liberty_file lef_file prefix cells
    foreach file [list $liberty_file $lef_file] {
        if {![file readable $file]} {
            puts stderr "cell_list: cannot read $file"
            exit 2
        }
    }

    # Cells and pins from Liberty
    set channel [open $liberty_file]
    set depth 0
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set level $depth
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$level == 1 && [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell [dict create inputs 0 pins {} clock_pins {} sequential 0 gate 0 physical 0]
        } elseif {$cell eq ""} {
            continue
        } elseif {$level == 2 && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$level == 2 && [regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
            dict set cells $cell sequential 1
        } elseif {$level == 2 && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell gate 1
        } elseif {$level == 3 && $pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)} $line -> direction]} {
            dict set cells $cell pins $pin $direction
            if {$direction eq "input"} {
                dict set cells $cell inputs [expr {[dict get $cells $cell inputs] + 1}]
            }
        } elseif {$level == 3 && $pin ne "" && [regexp {^\s*clock\s*:\s*"?true} $line]} {
            dict set cells $cell clock_pins [concat [dict get $cells $cell clock_pins] [list $pin]]
        }
        if {$depth <= 2} { set pin "" }
        if {$depth <= 1} { set cell "" }
    }
    close $channel

    # Tap and fill cells have no Liberty view
    set channel [open $lef_file]
    while {[gets $channel line] >= 0} {
        if {[regexp "^MACRO\\s+(${prefix}(tap\\w*|fill_\\w+))" $line -> cell]} {
            dict set cells $cell [dict create inputs 0 pins {} clock_pins {} sequential 0 gate 0 physical 1]
        }
    }
    close $channel

    if {[dict size $cells] < 400} {
        puts stderr "cell_list: only [dict size $cells] cells read from $liberty_file"
        exit 2
    }
}

# The reason a cell is barred, or an empty string
proc verdict {cell} {
    global cells prefix
    set name [string range $cell [string length $prefix] end]
    if {![regexp {^(.*)_(\d+)$} $name -> family drive]} {
        set family $name
        set drive ""
    }
    set inputs [dict get $cells $cell inputs]

    if {[dict get $cells $cell physical] || [string match decap_* $name]} {
        return ""
    }
    # clkinvlp is the low-power clock inverter, barred with the lpflow cells
    if {[string match lpflow_* $name] || $family eq "clkinvlp"} {
        return "low-power variant"
    }
    if {$drive eq "0"} {
        return "drive strength below 1"
    }
    if {$family eq "mux4"} {
        return "4-input mux"
    }
    if {[regexp {^(dly|clkdlybuf)} $family] && ![string match dlygate4sd* $family]} {
        return "delay cell outside the dlygate4sd family"
    }
    if {$family in {clkbuf clkinv} && $drive ni {2 4 8}} {
        return "clock buffer or inverter of drive $drive"
    }
    if {$inputs >= 5} {
        return "$inputs signal inputs"
    }
    return ""
}

proc approved_cells {} {
    global cells
    set approved {}
    dict for {cell info} $cells {
        if {[verdict $cell] eq ""} { lappend approved $cell }
    }
    return [lsort $approved]
}

# BUILD

proc write_lists {out_dir} {
    global cells
    file mkdir $out_dir
    set approved [approved_cells]
    set barred {}
    foreach cell [lsort [dict keys $cells]] {
        if {$cell ni $approved} { lappend barred $cell }
    }

    set channel [open $out_dir/approved.txt w]
    puts $channel [join $approved \n]
    close $channel

    set channel [open $out_dir/barred.txt w]
    foreach cell $barred {
        puts $channel "$cell\t[verdict $cell]"
    }
    close $channel

    # Synthesis reads one name a line, the flow a make variable
    set channel [open $out_dir/dont_use.txt w]
    puts $channel [join $barred \n]
    close $channel

    # The flow's floorplan step repairs timing before it bars any cell, so it reads this list first
    set channel [open $out_dir/dont_use.tcl w]
    puts $channel "set_dont_use {$barred}"
    close $channel

    set channel [open $out_dir/dont_use.mk w]
    puts $channel "# Written by scripts/cell_list.tcl from [file tail $::liberty_file]"
    puts $channel "CELL_LIST_DONT_USE = \\"
    foreach cell $barred {
        puts $channel "    $cell \\"
    }
    puts $channel ""
    close $channel

    puts "cell_list: [llength $approved] cells approved, [llength $barred] barred, lists in $out_dir"
}

# NETLIST READERS

# Returns {instances {name cell ..} pins {net {{instance pin} ..} ..} ports {port net ..}}
proc read_verilog_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text

    set modules {}
    set instances {}
    set pins {}
    set aliases {}
    set used {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        regsub {^endmodule\s*} $statement "" statement
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\S+?)\s*[(#;]?} $statement -> name]} {
            lappend modules $name
            continue
        }
        if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1)\s} $statement]} continue
        if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|\S+)$} $statement -> left right]} {
            lappend aliases [string trim $left] [string trim $right]
            continue
        }
        if {[regexp {^assign\s} $statement]} continue
        if {![regexp {^(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)$} $statement -> cell instance body]} {
            puts stderr "cell_list: cannot read statement in $file: [string range $statement 0 80]"
            exit 2
        }
        dict set instances $instance $cell
        lappend used $cell
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)} $body] {
            set net [string trim $net]
            if {$net ne ""} { dict lappend pins $net [list $instance $pin] }
        }
    }
    set hierarchy {}
    foreach module $modules {
        if {$module in $used} { lappend hierarchy $module }
    }
    return [dict create instances $instances pins $pins aliases $aliases hierarchy $hierarchy]
}

proc read_def_layout {file} {
    set instances {}
    set pins {}
    set aliases {}
    set section ""
    set statement ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(COMPONENTS|NETS)\s} $line -> section]} continue
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq ""} continue
        append statement " " $line
        if {[string first ";" $line] < 0} continue

        if {$section eq "COMPONENTS"} {
            if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance cell]} {
                dict set instances $instance $cell
            }
        } elseif {[regexp {^\s*-\s+(\S+)(.*)$} $statement -> net rest]} {
            set plus [string first "+" $rest]
            if {$plus >= 0} { set rest [string range $rest 0 $plus-1] }
            foreach {- instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
                # A port joins its net by name
                if {$instance eq "PIN"} {
                    lappend aliases $net $pin
                } else {
                    dict lappend pins $net [list $instance $pin]
                }
            }
        }
        set statement ""
    }
    close $channel
    return [dict create instances $instances pins $pins aliases $aliases hierarchy {}]
}

# AUDIT

proc audit {file clocks} {
    global cells macros clock_cells prefix
    if {![file readable $file]} {
        puts "$file: cannot be read"
        return 1
    }
    if {[string match *.def $file]} {
        set design [read_def_layout $file]
    } else {
        set design [read_verilog_netlist $file]
    }
    set instances [dict get $design instances]
    if {[dict size $instances] == 0} {
        puts "$file: no instances found"
        return 1
    }
    if {[llength [dict get $design hierarchy]] > 0} {
        puts "$file: holds modules [dict get $design hierarchy]; audit a flat netlist"
        return 1
    }

    set approved {}
    foreach cell [concat [approved_cells] $macros] { dict set approved $cell 1 }
    set offenders 0
    dict for {instance cell} $instances {
        if {![dict exists $approved $cell]} {
            puts "$file: $instance $cell is outside the approved list"
            incr offenders
        }
    }

    # Nets joined by assign statements or port names
    set pins [dict get $design pins]
    set joined {}
    foreach {left right} [dict get $design aliases] {
        dict lappend joined $left $right
        dict lappend joined $right $left
    }

    # Walk each clock from its port through buffers, inverters and gates
    set outputs {}
    dict for {net connections} $pins {
        foreach connection $connections {
            lassign $connection instance pin
            if {![dict exists $instances $instance]} continue
            set cell [dict get $instances $instance]
            if {[dict exists $cells $cell pins $pin] && [dict get $cells $cell pins $pin] eq "output"} {
                dict lappend outputs $instance $net
            }
        }
    }
    set queue $clocks
    set seen {}
    set checked {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict exists $joined $net]} { lappend queue {*}[dict get $joined $net] }
        if {![dict exists $pins $net]} continue
        foreach connection [dict get $pins $net] {
            lassign $connection instance pin
            if {![dict exists $instances $instance]} continue
            set cell [dict get $instances $instance]
            if {![dict exists $cells $cell pins $pin]} continue
            if {[dict get $cells $cell pins $pin] ne "input"} continue
            set gate [dict get $cells $cell gate]
            if {$pin in [dict get $cells $cell clock_pins] && !$gate} continue
            if {[dict exists $checked $instance]} continue
            dict set checked $instance 1
            set name [string range $cell [string length $prefix] end]
            if {$name ni $clock_cells} {
                puts "$file: $instance $cell is on clock net $net"
                incr offenders
            }
            if {$gate || ![dict get $cells $cell sequential]} {
                if {[dict exists $outputs $instance]} { lappend queue {*}[dict get $outputs $instance] }
            }
        }
    }
    foreach clock $clocks {
        if {![dict exists $pins $clock] && ![dict exists $joined $clock]} {
            puts "$file: clock $clock is not in the netlist"
            incr offenders
        }
    }

    puts "$file: [dict size $instances] instances, [dict size $checked] on clock nets, $offenders offenders"
    return [expr {$offenders > 0}]
}

# COMMAND LINE

set cells {}
set command [lindex $argv 0]
set words [lrange $argv 1 end]
switch -- $command {
    build {
        if {[llength $words] != 1} {
            puts stderr "usage: cell_list.tcl build OUT_DIR"
            exit 2
        }
        read_library
        write_lists [lindex $words 0]
    }
    audit {
        set clocks {clk s_axi_aclk}
        if {[lindex $words 0] eq "-clocks"} {
            set clocks [lindex $words 1]
            set words [lrange $words 2 end]
        }
        if {[llength $words] == 0} {
            puts stderr "usage: cell_list.tcl audit [-clocks PORTS] FILE ..."
            exit 2
        }
        read_library
        set failed 0
        foreach file $words {
            if {[audit $file $clocks]} { set failed 1 }
        }
        exit $failed
    }
    default {
        puts stderr "usage: cell_list.tcl build OUT_DIR | audit [-clocks PORTS] FILE ..."
        exit 2
    }
}

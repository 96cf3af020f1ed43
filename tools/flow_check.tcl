foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# Under --no-guess a constraint that matches nothing stops the run
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set core [$block getCoreArea]

# MACROS

set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macros] != $::env(CHECK_MACRO_COUNT)} {
    lappend faults "[llength $macros] macros, not $::env(CHECK_MACRO_COUNT)"
}
foreach fault $faults {
    puts "macros: $fault"
}
if {[llength $faults]} {
    check_run -note [list macros fail "[llength $faults] illegal macro placements"]
} else {
    check_run -note [list macros pass "[llength $macros] macros fixed inside the core"]
}

# SUPPLIES

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$open < 20} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr open
        }
    }
}
if {$open} {
    check_run -note [list supplies fail "$open supply pins are not on a supply net"]
} else {
    check_run -note [list supplies pass "every supply pin is on a supply net"]
}

check_run -last $::env(CHECK_RUN)

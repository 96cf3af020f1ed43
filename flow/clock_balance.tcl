# CORE TREE BALANCE
# The builder grows the tree of each tap and each gate alone, so the branches
# reach their registers at different times. Every register is brought toward
# the latest one by delay stages, each put as high in the tree as the
# registers below it allow, so that one stage serves a whole branch.
set ::balance_count 0

proc tree_output { inst } {
  set master [[$inst getMaster] getName]
  if { [string match *lclkp* $master] } {
    return [$inst findITerm GCLK]
  }
  if { [regexp {__clkbuf_} $master] } {
    return [$inst findITerm X]
  }
  if { [regexp {__clkinv_} $master] } {
    return [$inst findITerm Y]
  }
  return ""
}

proc clock_input { iterm } {
  set name [[$iterm getMTerm] getName]
  expr {[$iterm isInputSignal] && ($name in {A CLK} || [regexp {^clk\d$} $name])}
}

proc sink_arrival { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } {
    return ""
  }
  get_property $pin arrival_max_rise
}

# Slack to the target of the earliest register below each load of a net
proc measure { net } {
  set least ""
  foreach iterm [$net getITerms] {
    if { ![clock_input $iterm] } {
      continue
    }
    set output [tree_output [$iterm getInst]]
    if { $output ne "" && [$output getNet] ne "NULL" } {
      set spare [measure [$output getNet]]
    } else {
      set arrival [sink_arrival $iterm]
      set spare [expr {$arrival eq "" ? "" : $::balance_target - $arrival}]
    }
    if { $spare eq "" } {
      continue
    }
    set ::spare($iterm) $spare
    if { $least eq "" || $spare < $least } {
      set least $spare
    }
  }
  return $least
}

# A load whose registers all come early gets delay stages right in front of
# it, one clkbuf_2 each, and the rest of the earliness passes down its branch.
proc pad { net added } {
  foreach iterm [$net getITerms] {
    if { ![info exists ::spare($iterm)] } {
      continue
    }
    set output [tree_output [$iterm getInst]]
    if { $output eq "" || [$output getNet] eq "NULL" } {
      continue
    }
    set stages [expr {max(int(floor(($::spare($iterm) - $added) / $::balance_step)), 0)}]
    set pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pins \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name clock_balance -net_name clock_balanced]
      set pins [get_pins "[get_full_name $buffer]/A"]
      incr ::balance_count
    }
    pad [$output getNet] [expr {$added + $stages * $::balance_step}]
  }
}

# The router's own estimate of the clock wires, where it needs one to agree with extraction
if { [info exists ::env(CLOCK_ESTIMATE_TCL)] } {
  source $::env(CLOCK_ESTIMATE_TCL)
}

# The top is kept from the repairs, and freed here for the stages
set kept [get_cells -quiet {clk_port_buffer clock_trunk* clock_tap_* clock_leaf_* clock_gate_driver*}]
unset_dont_touch $kept

# LEAF SPLITS
# A leaf whose registers spread drives more wire than its count suggests.
# Sign-off holds register clock pins to 150 ps of slew at the typical corner,
# and extraction read up to half as much again as this estimate on wire-heavy
# leaves, so a leaf over CLOCK_LEAF_SLEW at the slow corner is halved, its
# second half on a new leaf beside the first, until none is.
set splits 0
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set heavy {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_leaf_* [$inst getName]] && \
        [get_property [get_pins "[$inst getName]/X"] slew_max] > $::env(CLOCK_LEAF_SLEW) } {
      lappend heavy $inst
    }
  }
  if { [llength $heavy] == 0 } {
    break
  }
  foreach leaf $heavy {
    set loads [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } { set iterm } else { continue }
    }]
    if { [llength $loads] < 2 } {
      continue
    }
    lassign [cluster [lmap load $loads { pin_place $load }] [expr {([llength $loads] + 1) / 2}]] centres members
    set copy [place_clock_cell [$leaf getMaster] clock_leaf_split_$splits [lindex $centres 1]]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set copy_net [clock_net clock_leaf_split_${splits}_out]
    [$copy findITerm X] connect $copy_net
    foreach index [lindex $members 1] {
      set load [lindex $loads $index]
      $load disconnect
      $load connect $copy_net
    }
    set centre [lindex $centres 0]
    $leaf setLocation [expr {[lindex $centre 0] - [[$leaf getMaster] getWidth] / 2}] \
      [expr {[lindex $centre 1] - [[$leaf getMaster] getHeight] / 2}]
    incr splits
  }
}
utl::info FLW 969 "$splits clock leaves split"

# GATE DRIVERS
# A gate whose registers or leaves spread far drives more wire than
# sdlclkp_4 may (449 fF against 334 fF on an input register gate). Such a
# gate gets a clkbuf_8 beside it, ahead of the balance that counts it.
estimate_parasitics -placement
set drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match *lclkp* [[$inst getMaster] getName]] } {
    continue
  }
  set output [get_pins "[$inst getName]/GCLK"]
  if { [get_property $output slew_max] > $::env(CLOCK_GATE_SLEW) } {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets -of_objects $output] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_gate_driver -net_name clock_gate_driven
    incr drivers
  }
}
utl::info FLW 967 "$drivers clock gates driven through a clkbuf_8"

# DRIVER GROUPS
# A gate's registers can lie in two far bands, and one clkbuf_8 then drives
# their leaves over a millimetre of wire. A driver over the gate slew gets a
# copy beside it for each further group of its loads within CLOCK_LEAF_SPAN,
# so that each copy drives one band.
estimate_parasitics -placement
set copies 0
set span [expr {$::env(CLOCK_LEAF_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clock_gate_driver* [$inst getName]] } {
    continue
  }
  if { [get_property [get_pins "[$inst getName]/X"] slew_max] <= $::env(CLOCK_GATE_SLEW) } {
    continue
  }
  set driven [[$inst findITerm X] getNet]
  set loads [lmap iterm [$driven getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  lassign [cluster [lmap load $loads { pin_place $load }] [llength $loads] $span] centres members
  lassign [$inst getLocation] x y
  foreach group [lrange $members 1 end] {
    set copy [place_clock_cell [$inst getMaster] [$inst getName]_group_$copies [list $x $y]]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [clock_net [$inst getName]_group_${copies}_out]
    [$copy findITerm X] connect $copy_net
    foreach index $group {
      set load [lindex $loads $index]
      $load disconnect
      $load connect $copy_net
    }
    incr copies
  }
}
utl::info FLW 968 "$copies gate driver copies for far load groups"

set root_net [[[ord::get_db_block] findBTerm clk] getNet]
proc core_arrivals {} {
  estimate_parasitics -placement
  lmap pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }
}

foreach ::balance_step $::env(CLOCK_BALANCE_STEPS) round [lsearch -all $::env(CLOCK_BALANCE_STEPS) *] {
  set arrivals [core_arrivals]
  set ::balance_target [expr {[tcl::mathfunc::max {*}$arrivals] - $::env(CLOCK_BALANCE_LATE)}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 963 [format "balance round %d: core registers %.3f to %.3f ns, mean %.3f ns" \
    $round [tcl::mathfunc::min {*}$arrivals] $::balance_target $mean]
  array unset ::spare
  measure $root_net
  set before $::balance_count
  pad $root_net 0.0
  utl::info FLW 964 "balance round $round: [expr {$::balance_count - $before}] delay stages"
}
set arrivals [core_arrivals]
utl::info FLW 966 [format "balanced: core registers %.3f to %.3f ns, mean %.3f ns, %d delay stages" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $::balance_count]
set_dont_touch $kept

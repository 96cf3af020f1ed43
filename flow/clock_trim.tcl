# CLOCK TRIM ON EXTRACTION
# The AXI root chain is matched to the core tree on the placement estimate,
# which misjudges the chain's long wire to the AXI tree by up to 0.8 ns at the
# slow corner, and single branches of the core tree by up to 0.3 ns. Here the
# routed layout is extracted at both corners as at sign-off. The chain is
# made longer or shorter until the AXI and core registers on crossing paths
# are clocked at the same mean time, and port registers clocked far ahead of
# the core mean get a clock buffer of their own. The changed nets are routed
# again and the layout is measured once more.

# The procs below share these, and the hook is sourced inside a proc
set ::trim_dir $::env(RESULTS_DIR)/clock_trim
file delete -force $::trim_dir
file mkdir $::trim_dir
set ::trim_buffer sky130_fd_sc_hd__clkbuf_2

# A port register further than this from its tree's mean gets a delay buffer
set ::port_register_bound 0.30

# The routed layout is measured at both corners by the open timer, in sessions
# of its own, from its DEF. Returns {corner {clock mean, clock crossing mean,
# phase, stage delay, early port register pins by offset}}.
proc trim_measure { tag } {
  set def $::trim_dir/$tag.def
  write_def $def
  set measure [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] clock_trim_measure.tcl]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  set jobs {}
  foreach {corner libs model} [list slow $::env(SLOW_LIB_FILES) max fast $::env(FAST_LIB_FILES) min] {
    set out $::trim_dir/${tag}_$corner
    lappend jobs [exec env LEFS=$lefs LIBS=$libs DEF=$def RULES=$rules.$model.calibre OUT=$out \
      openroad -no_init -threads 4 -exit $measure > $out.log 2>@1 &]
  }
  foreach corner {slow fast} {
    set out $::trim_dir/${tag}_$corner
    while { ![file exists $out.log] || [catch { exec grep -q "^clock trim measure:" $out.log }] } {
      if { ![catch { exec grep -q "Error\|ERROR" $out.log }] } {
        utl::error FLW 960 "clock trim measure failed at the $corner corner (see $out.log)"
      }
      after 2000
    }
  }
  set result [dict create]
  foreach corner {slow fast} {
    set times [dict create]
    set chain [dict create]
    set channel [open $::trim_dir/${tag}_$corner.txt]
    while { [gets $channel line] >= 0 } {
      if { [lindex $line 0] eq "sram" } {
        lassign $line kind pin clock time
        if { $clock eq "core_clk" } {
          dict set result $corner sram $pin $time
        }
      } elseif { [lindex $line 0] eq "register" } {
        lassign $line kind pin clock time crossing port
        dict lappend times $clock $time
        if { $crossing } {
          dict lappend times $clock,crossing $time
        }
        if { $port && $clock eq "core_clk" } {
          dict set result $corner port $pin $time
        } elseif { $port } {
          dict set result $corner axi_port $pin $time
        }
      } else {
        regexp {axi_clock_delay_(\d+)/A} [lindex $line 1] -> stage
        dict set chain $stage [lindex $line 3]
      }
    }
    close $channel
    foreach key {core_clk axi_clk core_clk,crossing axi_clk,crossing} {
      if { ![dict exists $times $key] } {
        utl::error FLW 961 "no $key registers at the $corner corner"
      }
      dict set result $corner $key [trim_mean [dict get $times $key]]
    }
    dict set result $corner phase [expr {[dict get $result $corner axi_clk,crossing] \
      - [dict get $result $corner core_clk,crossing]}]
    set steps {}
    for { set stage 1 } { [dict exists $chain [expr {$stage + 1}]] } { incr stage } {
      lappend steps [expr {[dict get $chain $stage] - [dict get $chain [expr {$stage + 1}]]}]
    }
    if { [llength $steps] == 0 } {
      utl::error FLW 963 "no stage delay read along the AXI root chain at the $corner corner"
    }
    dict set result $corner stage [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  return $result
}

proc trim_mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The instance that insert_buffer returns, in the database
proc trim_db_inst { inst } {
  if { [catch { $inst getName }] } {
    return [sta::sta_to_db_inst $inst]
  }
  return $inst
}


# Applies one round of corrections from the figures of the last measure, and
# returns the number of cells added or removed
proc trim_round { figures round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  set new_cells {}
  set removed 0

  # AXI root chain
  # The chain takes the number of stages that leaves the larger of the two
  # corners' differences smallest.
  # A change must gain at least 10 ps, so that rounds don't trade stages.
  set best_stages 0
  set best_gap [expr {max(abs([dict get $figures slow phase]), abs([dict get $figures fast phase]))}]
  for { set stages -4 } { $stages <= 12 } { incr stages } {
    set gap 0.0
    foreach corner {slow fast} {
      set moved [expr {[dict get $figures $corner phase] + $stages * [dict get $figures $corner stage]}]
      set gap [expr {max($gap, abs($moved))}]
    }
    if { $gap < $best_gap - 0.01 } {
      set best_gap $gap
      set best_stages $stages
    }
  }
  utl::info FLW 964 [format "round %d, AXI root chain: %+d stages of %.3f ns (slow) and %.3f ns (fast)" $round \
    $best_stages [dict get $figures slow stage] [dict get $figures fast stage]]

  # Port registers and SRAMs
  # Port registers clocked ahead of their tree's mean by more than the bound at
  # the slow corner get a clkbuf_2 in front of their clock pins, one for those
  # of each leaf. Late ones are only counted. The SRAM clock pins are held to
  # the same bound against the core mean, since extraction put them up to
  # 0.5 ns ahead of where the balance had timed them.
  set early [dict create]
  set ahead [dict create]
  set late 0
  set clocked {}
  foreach {kind clock} {port core_clk sram core_clk axi_port axi_clk} {
    if { [dict exists $figures slow $kind] } {
      dict for {name time} [dict get $figures slow $kind] {
        lappend clocked $name $time [dict get $figures slow $clock]
      }
    }
  }
  foreach {name time mean} $clocked {
    set offset [expr {$time - $mean}]
    if { $offset > $::port_register_bound } {
      incr late
    } elseif { $offset < -$::port_register_bound } {
      set pin [get_pins $name]
      set leaf [get_full_name [get_nets -of_objects $pin]]
      dict lappend early $leaf $pin
      dict set ahead $leaf [expr {max(-$offset, [dict exists $ahead $leaf] ? [dict get $ahead $leaf] : 0.0)}]
    }
  }
  if { $best_stages == 0 && [dict size $early] == 0 } {
    return 0
  }

  global_route -start_incremental
  set chain_box [[$block findInst axi_clock_delay_0] getBBox]
  for { set stage 0 } { $stage < $best_stages } { incr stage } {
    set loads {}
    foreach iterm [[[[$block findInst axi_clock_delay_0] findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    lappend new_cells [trim_db_inst [insert_buffer -buffer_cell $::trim_buffer -load_pins $loads \
      -location [list [expr {[$chain_box xMin] / double($dbu)}] [expr {[$chain_box yMin] / double($dbu)}]] \
      -buffer_name axi_clock_trim -net_name axi_clock_trimmed]]
  }

  # A shorter chain skips its stages nearest the port, which then go
  for { set stage 0 } { $stage < -$best_stages } { incr stage } {
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] axi_clock_delay_*]]
    set outer [$block findInst axi_clock_delay_[expr {$count - 1}]]
    set inner [$block findInst axi_clock_delay_[expr {$count - 2}]]
    set port_net [[$outer findITerm A] getNet]
    set skipped [[$outer findITerm X] getNet]
    $outer setDoNotTouch 0
    $inner setDoNotTouch 0
    [$inner findITerm A] disconnect
    [$inner findITerm A] connect $port_net
    $inner setDoNotTouch 1
    lappend touched $port_net
    odb::dbInst_destroy $outer
    odb::dbNet_destroy $skipped
    incr removed
  }

  set delayed 0
  dict for {leaf pins} $early {
    utl::info FLW 965 [format "round %d, %d port registers or SRAM clock pins on %s, up to %.3f ns ahead of their tree's mean" $round \
      [llength $pins] $leaf [dict get $ahead $leaf]]
    set xs {}
    set ys {}
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      lappend xs [expr {[lindex $location 0] / double($dbu)}]
      lappend ys [expr {[lindex $location 1] / double($dbu)}]
    }
    # The delay buffer takes over the leaf's early registers, so it gets the
    # leaf buffer's own size, which the tree chose for that load. A clkbuf_2
    # on 15 registers gave 272 ps of clock slew at the typical corner.
    set driver [[[sta::sta_to_db_net [get_nets $leaf]] getFirstOutput] getInst]
    set buffer [[$driver getMaster] getName]
    if { ![regexp {__clkbuf_[248]$} $buffer] } {
      set buffer [expr {[llength $pins] > 12 ? "sky130_fd_sc_hd__clkbuf_8" : \
        [llength $pins] > 4 ? "sky130_fd_sc_hd__clkbuf_4" : $::trim_buffer}]
    }
    lappend new_cells [trim_db_inst [insert_buffer -buffer_cell $buffer -load_pins $pins \
      -location [list [trim_mean $xs] [trim_mean $ys]] -buffer_name port_clock_delay -net_name port_clock_delayed]]
    incr delayed [llength $pins]
  }
  utl::info FLW 966 "round $round, $delayed port registers and SRAM clock pins on [dict size $early] leaves delayed,\
    $late later than the bound left alone"

  # Legalization and routing
  # Only the new buffers move, and every net that now reaches one is routed again.
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $new_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        lappend touched [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  return [expr {[llength $new_cells] + $removed}]
}

# ROUNDS
# Each round measures the layout and corrects it, until a round finds nothing
# to correct. The last measure gives the figures.
set trim_rounds 3
for { set round 0 } { 1 } { incr round } {
  set figures [trim_measure round$round]
  foreach corner {slow fast} {
    set worst {}
    foreach {kind clock} {port core_clk axi_port axi_clk} {
      set furthest 0.0
      if { [dict exists $figures $corner $kind] } {
        dict for {name time} [dict get $figures $corner $kind] {
          set furthest [expr {max($furthest, abs($time - [dict get $figures $corner $clock]))}]
        }
      }
      lappend worst $furthest
    }
    utl::info FLW 962 [format "round %d, %s corner: AXI less core at the crossing registers %.3f ns,\
      port registers within %.3f ns (core) and %.3f ns (AXI) of their tree's mean" $round $corner \
      [dict get $figures $corner phase] {*}$worst]
  }
  if { $round == $trim_rounds || [trim_round $figures [expr {$round + 1}]] == 0 } {
    break
  }
}

# TIMING REPAIR
# The trim moves the AXI registers and the delayed port registers by up to
# 1 ns at the slow corner, against the clock that the repairs before routing
# saw. Setup and hold are repaired once more on the last measure's
# extraction, with the margins that sign-off's figures keep, and only the
# cells that the repair adds, resizes or moves and their nets are placed and
# routed again.
foreach corner {slow fast} {
  read_spef -corner $corner $::trim_dir/round${round}_$corner.spef
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Pin swaps and buffer removal would rewire cells that stay in place, and the
# last gasp and cell moves may change the clock tree, so all four are left
# out. Hold is padded only where it misses the margin, because padding every
# end near it took 3,350 buffers for 41 ends. The margin is 0.14 ns, because
# the routes that the repair itself changes took 23 ps off an aim of 0.12 ns
# at sign-off on the designed tree. The router's own options for cell moves
# and for padding missed ends only come from its file in the tools.
set router_options {}
if { [info exists ::env(TRIM_REPAIR_TCL)] } {
  source $::env(TRIM_REPAIR_TCL)
  set router_options $::trim_repair_options
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup_margin 0.3 -hold_margin 0.14 -skip_pin_swap -skip_buffer_removal -skip_last_gasp \
  {*}$router_options -verbose
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] \
      && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 968 "timing repair after the trim: $changed cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args
report_worst_slack -max
report_worst_slack -min

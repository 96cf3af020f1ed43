# SLEW REPAIR ON EXTRACTION
# Long data wires that the repairs on the global routes judged short enough
# can come out of detailed routing with up to 1.65 ns of slew at the slow
# corner, against the limit of 1.5 ns. The routed layout is measured here as
# the clock trim measures it, and each data net with a pin over the aim gets
# a repeater halfway between its driver and its loads. A repeater on a clock
# net would move the tree's arrivals by a stage, so a clock net over the aim
# is only mended where a gate driver drives it: the driver is copied, and
# each copy drives the loads on its half of the net. That pass runs before
# the clock trim (::slew_kinds clock), so that the trim and its hold repair
# see the tree as it stays, and the pass on data nets after it (::slew_kinds
# data) only reports clock nets.
set ::slew_dir $::env(RESULTS_DIR)/route_slew
if { $::slew_kinds eq "clock" } {
  file delete -force $::slew_dir
}
file mkdir $::slew_dir
set ::slew_aim 1.40
set ::slew_buffer sky130_fd_sc_hd__buf_8

# Returns the nets with a pin over the aim, by database name, with their worst slew
proc slew_measure { tag } {
  set def $::slew_dir/$tag.def
  set sdc $::slew_dir/$tag.sdc
  set out $::slew_dir/$tag
  write_def $def
  write_sdc $sdc
  set measure [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] route_slew_measure.tcl]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  catch { exec env LEFS=$lefs LIBS=$::env(SLOW_LIB_FILES) DEF=$def SDC=$sdc RULES=$rules OUT=$out AIM=$::slew_aim \
    FILL_CONFIG=$::env(FILL_CONFIG) openroad -no_init -threads 4 -exit $measure > $out.log 2>@1 }
  if { [catch { exec grep "^slew measure:" $out.log } summary] } {
    utl::error FLW 990 "slew measure failed (see $out.log)"
  }
  utl::info FLW 991 "$tag: [string range $summary 14 end]"
  set nets [dict create]
  set channel [open $out.txt]
  while { [gets $channel line] >= 0 } {
    lassign $line kind pin slew net
    if { ![dict exists $nets $net] || [dict get $nets $net] < $slew } {
      dict set nets $net $slew
    }
  }
  close $channel
  return $nets
}

proc slew_point { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Gives half the loads of a gate driver's net to a copy of the driver beside
# them, and returns the copy
proc slew_split_driver { net driver loads } {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set points [lmap load $loads { slew_point $load }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
  set moved [lrange $order [expr {[llength $order] / 2}] end]
  set x 0.0
  set y 0.0
  foreach index $moved {
    set x [expr {$x + [lindex $points $index 0] / [llength $moved]}]
    set y [expr {$y + [lindex $points $index 1] / [llength $moved]}]
  }
  set master [$inst getMaster]
  set name [$inst getName]_split
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${name}_out]
  $copy_net setSigType CLOCK
  if { [$net getNonDefaultRule] ne "NULL" } {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm X] connect $copy_net
  foreach index $moved {
    set load [lindex $loads $index]
    $load disconnect
    $load connect $copy_net
  }
  return $copy
}

# Adds one repeater to each data net over the aim, or a driver copy to a gate
# driver's clock net, and returns their number
proc slew_round { nets round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set new_cells {}
  set split_nets {}
  set touched {}
  global_route -start_incremental
  dict for {name slew} $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 992 "slew measure names net $name, which the layout lacks"
    }
    set driver {}
    set driver_cell {}
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        set driver_cell [[[$iterm getInst] getMaster] getName]
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set clock [expr {$clock || [regexp {__(clkbuf|clkinv|s?dlclkp)_} $driver_cell]}]
    if { $::slew_kinds eq "clock" && !$clock } {
      continue
    }
    if { $::slew_kinds eq "clock" && $driver ne {} && [llength $loads] > 1 && \
         ![catch { $driver getInst } inst] && [string match clock_gate_driver* [$inst getName]] } {
      set copy [slew_split_driver $net $driver $loads]
      utl::info FLW 996 [format "round %d, clock net %s at %.3f ns: %s drives %d of its %d loads" $round \
        $name $slew [$copy getName] [expr {[llength $loads] - [llength $loads] / 2}] [llength $loads]]
      lappend new_cells $copy
      lappend split_nets $net
      continue
    }
    if { $clock || $driver eq {} || [llength $loads] == 0 } {
      utl::warn FLW 993 [format "round %d, net %s at %.3f ns left alone (clock net or no driver)" $round $name $slew]
      continue
    }

    # Halfway from the driver to the loads' centre
    lassign [slew_point $driver] x y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      lassign [slew_point $load] lx ly
      set load_x [expr {$load_x + $lx / [llength $loads]}]
      set load_y [expr {$load_y + $ly / [llength $loads]}]
    }
    set location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::slew_buffer -net [sta::db_net_to_sta $net] \
      -location $location -buffer_name slew_repeater -net_name slew_repeated]]
    utl::info FLW 994 [format "round %d, net %s at %.3f ns: %s at (%.1f %.1f)" $round $name $slew \
      [$buffer getName] {*}$location]
    lappend new_cells $buffer
  }

  # Legalization and routing
  # Only the repeaters move, and the nets on both sides of each are routed again.
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net $split_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if { [llength $new_cells] > 0 } {
    detailed_route {*}$::all_args
  }
  return [llength $new_cells]
}

# ROUNDS
# The last measure checks the repairs, and is only reported.
for { set round 0 } { 1 } { incr round } {
  set nets [slew_measure $::slew_kinds$round]
  if { $round == 2 || [dict size $nets] == 0 || [slew_round $nets [expr {$round + 1}]] == 0 } {
    break
  }
}
if { $::slew_kinds eq "data" } {
  dict for {name slew} $nets {
    utl::warn FLW 995 [format "net %s still has %.3f ns of slew at the slow corner" $name $slew]
  }
}

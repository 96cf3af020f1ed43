# SETUP SIZING ON EXTRACTION
# The repair after global routing judges setup on the router's estimate. On
# the layouts of release 4.0, sign-off's extraction read the paths from the
# phy_close ports to the transmit clock gates 0.1 to 0.2 ns shorter of the
# margin than that estimate. The routed layout is measured here as the slew
# repair measures it. On every path under the aim a long wire gets a repeater
# as in the slew repair, and a slow cell takes the next drive strength of its
# own function. Only the new and sized cells move, and their nets are routed
# again.
set ::setup_aim 0.32
set ::setup_stage 0.30

# Returns the slow wires as a dictionary of net name to delay, and the slow
# cells as one of instance name to master name
proc setup_measure { tag } {
  set def $::slew_dir/$tag.def
  set sdc $::slew_dir/$tag.sdc
  set out $::slew_dir/$tag
  write_def $def
  write_sdc $sdc
  set measure [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] route_slew_measure.tcl]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  catch { exec env LEFS=$lefs LIBS=$::env(SLOW_LIB_FILES) DEF=$def SDC=$sdc RULES=$rules OUT=$out AIM=$::slew_aim \
    SETUP_AIM=$::setup_aim SETUP_STAGE=$::setup_stage FILL_CONFIG=$::env(FILL_CONFIG) \
    openroad -no_init -threads 4 -exit $measure > $out.log 2>@1 }
  if { [catch { exec grep "^setup measure:" $out.log } summary] } {
    utl::error FLW 980 "setup measure failed (see $out.log)"
  }
  utl::info FLW 981 "$tag: [string range $summary 15 end]"
  set wires [dict create]
  set stages [dict create]
  set channel [open $out.setup.txt]
  while { [gets $channel line] >= 0 } {
    lassign $line kind name master delay
    if { $kind eq "wire" } {
      dict set wires $name $delay
    } else {
      dict set stages $name $master
    }
  }
  close $channel
  return [list $wires $stages]
}

# Next drive strength of the same function that the cell list allows, or nothing
proc setup_larger { master_name } {
  if { ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master_name -> family drive] } {
    return {}
  }
  if { [regexp {__(dlygate|dlymetal|clkbuf|clkinv|s?dlclkp|s?df|diode|conb)} $master_name] } {
    return {}
  }
  foreach larger {1 2 4 8} {
    if { $larger <= $drive } {
      continue
    }
    set name ${family}_$larger
    if { [lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0 } {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if { $master ne "NULL" } {
      return $master
    }
  }
  return {}
}

# Sizes every listed stage that can grow, and returns their number
proc setup_round { stages round } {
  set block [ord::get_db_block]
  set sized {}
  global_route -start_incremental
  dict for {name master_name} $stages {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 982 "setup measure names instance $name, which the layout lacks"
    }
    if { [string match {input*} $name] || [string match {output*} $name] || [$inst isDoNotTouch] } {
      continue
    }
    set larger [setup_larger $master_name]
    if { $larger eq {} } {
      continue
    }
    $inst swapMaster $larger
    utl::info FLW 983 "round $round: $name $master_name to [$larger getName]"
    lappend sized $inst
  }

  # Legalization and routing, as in the slew repair
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if { [llength $sized] > 0 } {
    detailed_route {*}$::all_args
  }
  return [llength $sized]
}

# ROUNDS
# The last measure checks the sizing, and is only reported.
for { set round 0 } { 1 } { incr round } {
  lassign [setup_measure setup$round] wires stages
  if { $round == 2 || [dict size $wires] + [dict size $stages] == 0 } {
    break
  }
  set repeated 0
  if { [dict size $wires] > 0 } {
    set repeated [slew_round $wires [expr {$round + 1}]]
    lassign [setup_measure setup$round.repeated] wires stages
  }
  if { [setup_round $stages [expr {$round + 1}]] + $repeated == 0 } {
    break
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Returns the median point of a list of instances
proc middle { insts } {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([median $xs])}] [expr {int([median $ys])}]]
}

proc is_repeater { inst } {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL"}]
}

# Returns the registers that a port reaches, or is driven from, through
# port buffers and repeaters.
proc port_registers { bterm } {
  set found {}
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return {}
  }
  if { [$bterm getIoType] eq "OUTPUT" } {
    for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [is_register $inst] } {
        lappend found $inst
        break
      }
      if { ![is_repeater $inst] } {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    return $found
  }
  set nets [list $net]
  for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          lappend found $inst
        } elseif { [is_repeater $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# SRAM ROWS
# The bands lie above and below the SRAM rows.
set rows_low [[$block getCoreArea] yMax]
set rows_high [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set rows_low [expr {min($rows_low, [[$inst getBBox] yMin])}]
    set rows_high [expr {max($rows_high, [[$inst getBBox] yMax])}]
  }
}

# CHANNEL SITES
# Each arbiter and each tracker gets a cluster at the median of its own cells.
set sites [dict create]
set module_cells [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_cm\.arbiter\[(\d+)\]\.(group_arbiter|tracker)\.} [plain_name $inst] -> group unit] } {
    set kind [expr {$unit eq "tracker" ? "tracker" : "arbiter"}]
    dict lappend module_cells $kind$group $inst
  }
}
foreach group {0 1 2 3} {
  foreach kind {arbiter tracker} {
    if { ![dict exists $module_cells $kind$group] } {
      utl::error FLW 971 "no cells of $kind $group to place its spares beside"
    }
    dict set sites $kind$group [middle [dict get $module_cells $kind$group]]
  }
}

# REGISTER FILE SITE
# Register map changes land in the read mux between the register file and the
# AXI slave's read data registers. One cluster stands at the median of the
# read mux, the cells in the read data registers' input cones, and of the
# slave's own cells.
set read_side {}
set pending {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if { [string match u_axi_slave.* $name] } {
    lappend read_side $inst
  }
  if { [regexp {^u_axi_slave\.rdata_q\[\d+\]} $name] } {
    lappend pending [[$inst findITerm D] getNet]
  }
}
if { [llength $pending] != 32 } {
  utl::error FLW 975 "found [llength $pending] read data registers, not 32"
}
set seen [dict create]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
    continue
  }
  dict set seen [$net getId] 1
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { [is_register $inst] || [[$inst getMaster] isBlock] } {
    continue
  }
  lappend read_side $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pending [$iterm getNet]
    }
  }
}
dict set sites regfile [middle $read_side]

# BAND SITES
# Each phy gets a cluster at the median of its port registers within its own
# band, phys 0 to 7 in the north band and 8 to 15 in the south band.
set width [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^(phy_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
    if { ![dict exists $width $bus] || [dict get $width $bus] <= $bit } {
      dict set width $bus [expr {$bit + 1}]
    }
  }
}
set registers [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^(phy_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
    continue
  }
  set phy [expr {$bit / ([dict get $width $bus] / 16)}]
  foreach inst [port_registers $bterm] {
    set y [lindex [centre_of $inst] 1]
    if { ($phy < 8 && $y > $rows_high) || ($phy >= 8 && $y < $rows_low) } {
      dict set registers $phy [$inst getName] $inst
    }
  }
}
for { set phy 0 } { $phy < 16 } { incr phy } {
  if { ![dict exists $registers $phy] } {
    utl::error FLW 972 "phy $phy has no port registers in its band"
  }
  dict set sites phy$phy [middle [dict values [dict get $registers $phy]]]
}

# CLUSTERS
# Every cluster holds the same mix, laid out on a small grid around its site
# for detailed placement to legalize. Inputs are tied low by the cluster's own
# tie cell and outputs are left open. The gates and ties are dont_touch so
# that no repair sizes or removes them, marked once they are wired because
# the database refuses to connect a dont_touch instance. The flops stay free,
# because the tree builder stops on a dont_touch sink, and join the core
# clock as sinks.
set mix {
  inv_2 3 buf_2 2 nand2_2 3 nor2_2 3 and2_2 1 or2_2 1 nand3_1 1 nor3_1 1
  a21oi_2 2 o21ai_2 2 xor2_2 1 xnor2_2 1 mux2_2 1 sdfxtp_1 2
}
set clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set cluster_size [tcl::mathop::+ {*}[dict values $mix]]
set columns 6
set rows [expr {($cluster_size + $columns - 1) / $columns}]
set pitch_x [expr {8 * $dbu}]
set pitch_y [expr {2 * [$tie_master getHeight]}]
set created 0
dict for {cluster site} $sites {
  lassign $site centre_x centre_y

  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm LO] connect $low
  $tie setDoNotTouch 1

  set index 0
  dict for {kind count} $mix {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [odb::dbInst_create $block $master [format spare_%s_%02d $cluster $index]]
      set x [expr {$centre_x + int(($index % $columns - ($columns - 1) / 2.0) * $pitch_x)}]
      set y [expr {$centre_y + int(($index / $columns - ($rows - 1) / 2.0) * $pitch_y)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getName] eq "CLK" } {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      if { ![is_register $inst] } {
        $inst setDoNotTouch 1
      }
      incr index
      incr created
    }
  }
  $low setDoNotTouch 1
  utl::info FLW 973 [format "spare cluster %s: %d cells at (%.1f, %.1f)" $cluster $index \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
utl::info FLW 974 "$created spare cells in [dict size $sites] clusters"

global_connect

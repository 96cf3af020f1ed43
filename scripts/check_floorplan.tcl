# Usage: DEF=placed.def FLOORPLAN_DEF=floorplan.def [DESIGN_CONFIG=flow/config.mk] openroad -no_init -exit scripts/check_floorplan.tcl
# Prints one FAIL line for each violation and exits with 1 if there is any.

set failures 0
set reported [dict create]

proc fail { rule message } {
  incr ::failures
  dict incr ::reported $rule
  set count [dict get $::reported $rule]
  if { $count <= 20 } {
    puts "FAIL $rule: $message"
  } elseif { $count == 21 } {
    puts "FAIL $rule: further violations not listed"
  }
}

proc pass { rule message } {
  if { ![dict exists $::reported $rule] } {
    puts "ok   $rule: $message"
  }
}

proc finish {} {
  if { $::failures > 0 } {
    puts "floorplan check: $::failures violations"
    exit 1
  }
  puts "floorplan check: passed"
  exit 0
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FLOW SETTINGS
set config [file normalize [file join [file dirname [info script]] .. flow config.mk]]
if { [info exists ::env(DESIGN_CONFIG)] } {
  set config [file normalize $::env(DESIGN_CONFIG)]
}
set names {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO TECH_LEF SC_LEF ADDITIONAL_LEFS}
set targets {}
foreach name $names {
  lappend targets print-$name
}
if { ![info exists ::env(DEF)] || ![file readable $::env(DEF)] } {
  fail input "no readable DEF given in the environment variable DEF"
  finish
}
if { [catch { exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config {*}$targets } output] } {
  fail settings "the flow settings of $config cannot be read: [lindex [split $output \n] 0]"
  finish
}
foreach line [split $output \n] {
  if { [regexp {^([A-Z_]+): ?(.*)$} $line -> name value] } {
    set setting($name) [string trim $value]
  }
}
foreach name $names {
  if { ![info exists setting($name)] } {
    fail settings "$name is missing from the flow settings"
    finish
  }
}

# DESIGN
read_lef $setting(TECH_LEF)
read_lef $setting(SC_LEF)
foreach lef $setting(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {lx ly ux uy} method {xMin yMin xMax yMax} {
  set die_$side [microns [$die $method]]
  set core_$side [microns [$core $method]]
}

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc box_of { object } {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps { a b } {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc is_buffer { inst } {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

proc is_physical { inst } {
  return [regexp {__(tapvpwrvgnd|fill|decap)\w*$} [[$inst getMaster] getName]]
}

# Tells whether an instance is a spare by its name, and whether no output of
# it drives anything.
proc is_spare { inst } {
  return [regexp {^spare_} [$inst getName]]
}

proc outputs_open { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return 0
      }
    }
  }
  return 1
}

# ROUTING LAYERS
if { $setting(MIN_ROUTING_LAYER) ne "met1" || $setting(MAX_ROUTING_LAYER) ne "met4" } {
  fail layers "routing layers are $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), not met1 to met4"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set power [expr {[$bterm getSigType] in {POWER GROUND}}]
      if { $power && [$layer getName] ne "met5" } {
        fail layers "supply pin [$bterm getName] is on [$layer getName], not met5"
      } elseif { !$power && [$layer getName] ni {met1 met2 met3 met4} } {
        fail layers "pin [$bterm getName] is on [$layer getName], outside met1 to met4"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    fail layers "supply net $name is missing"
    continue
  }
  if { [llength [$net getBTerms]] == 0 } {
    fail layers "supply net $name has no block pin"
  }
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if { ($layer eq "met1" && $shape eq "FOLLOWPIN") || $shape eq "DRCFILL" } {
        continue
      }
      if { $layer ni {met4 met5} } {
        fail layers "supply net $name has a strap on $layer"
      }
      dict incr straps $layer
    }
  }
  foreach layer {met4 met5} {
    if { ![dict exists $straps $layer] } {
      fail layers "supply net $name has no strap on $layer"
    }
  }
}
pass layers "signals on met1 to met4, supply straps on met4 and met5, supply pins on met5"

# MACROS
set srams {}
foreach inst $macros {
  if { [[$inst getMaster] getName] eq $sram_master } {
    lappend srams $inst
  }
}
if { [llength $srams] != 8 } {
  fail macros "[llength $srams] $sram_master instances, not 8"
}
set core_box [list $core_lx $core_ly $core_ux $core_uy]
foreach inst $macros {
  set name [$inst getName]
  if { [$inst getOrient] ni {R0 MX MY} } {
    fail macros "$name is in orientation [$inst getOrient], not R0, MX or MY"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [box_of $inst] lx ly ux uy
  if { $lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy } {
    fail macros "$name ($lx $ly $ux $uy) is not inside the core"
  }
  foreach other $macros {
    if { $other != $inst && [overlaps [box_of $inst] [box_of $other]] } {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# No horizontal cut through the macro field meets more than three SRAMs,
# and the channel left beside them is at least 1,000 um wide.
set levels {}
foreach inst $srams {
  lassign [box_of $inst] lx ly ux uy
  lappend levels [expr {$ly + 1}] [expr {($ly + $uy) / 2}] [expr {$uy - 1}]
}
foreach level [lsort -real -unique $levels] {
  set spans {}
  foreach inst $srams {
    lassign [box_of $inst] lx ly ux uy
    if { $ly < $level && $level < $uy } {
      lappend spans [list $lx $ux]
    }
  }
  if { [llength $spans] > 3 } {
    fail macros "the cut at y = $level um meets [llength $spans] SRAMs"
  }
  set widest 0
  set edge $core_lx
  foreach span [lsort -real -index 0 $spans] {
    set widest [expr {max($widest, [lindex $span 0] - $edge)}]
    set edge [expr {max($edge, [lindex $span 1])}]
  }
  set widest [expr {max($widest, $core_ux - $edge)}]
  if { $widest < 1000 } {
    fail macros "the channel at y = $level um is only $widest um wide"
  }
}
pass macros "[llength $macros] macros fixed in R0, MX or MY inside the core, at most three SRAMs on any horizontal cut"

# KEEP-OUTS
lassign $setting(MACRO_PLACE_HALO) halo_x halo_y
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft [box_of $blockage]
  } else {
    lappend hard [box_of $blockage]
  }
}
set halos {}
foreach inst $macros {
  lassign [box_of $inst] lx ly ux uy
  lappend halos [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]] [$inst getName]
}
foreach inst $cells {
  if { [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } {
    fail keepouts "[$inst getName] is not placed"
    continue
  }
  set box [box_of $inst]
  foreach {halo name} $halos {
    if { [overlaps $box $halo] } {
      fail keepouts "[$inst getName] lies within the halo of $name"
    }
  }
  foreach area $hard {
    if { [overlaps $box $area] } {
      fail keepouts "[$inst getName] lies in a hard blockage at $area"
    }
  }
  if { ![is_physical $inst] } {
    lassign $box lx ly ux uy
    set index 0
    foreach area $soft {
      lassign $area blx bly bux buy
      set width [expr {min($ux, $bux) - max($lx, $blx)}]
      set height [expr {min($uy, $buy) - max($ly, $bly)}]
      if { $width > 0 && $height > 0 } {
        set soft_use($index) [expr {[info exists soft_use($index)] ? $soft_use($index) + $width * $height : $width * $height}]
      }
      incr index
    }
  }
}

# Soft blockages keep the placer out of the channels; repair buffers and
# the odd cell drawn to a macro pin may still land there.
set soft_limit 25.0
set index 0
foreach area $soft {
  lassign $area blx bly bux buy
  if { [info exists soft_use($index)] } {
    set density [expr {100.0 * $soft_use($index) / (($bux - $blx) * ($buy - $bly))}]
    if { $density > $soft_limit } {
      fail keepouts [format "cells fill %.0f%% of the soft blockage at {%s}, over %.0f%%" $density $area $soft_limit]
    }
  }
  incr index
}

# Every gap of under 100 um between two SRAMs is under a blockage.
foreach inst $srams {
  lassign [box_of $inst] alx aly aux auy
  foreach other $srams {
    lassign [box_of $other] blx bly bux buy
    set gap {}
    if { $blx > $aux && $blx - $aux < 100 && $aly < $buy && $bly < $auy } {
      set gap [list $aux [expr {max($aly, $bly)}] $blx [expr {min($auy, $buy)}]]
    } elseif { $bly > $auy && $bly - $auy < 100 && $alx < $bux && $blx < $aux } {
      set gap [list [expr {max($alx, $blx)}] $auy [expr {min($aux, $bux)}] $bly]
    }
    if { $gap eq "" } {
      continue
    }
    lassign $gap lx ly ux uy
    set centre [list [expr {($lx + $ux) / 2 - 0.1}] [expr {($ly + $uy) / 2 - 0.1}] \
                  [expr {($lx + $ux) / 2 + 0.1}] [expr {($ly + $uy) / 2 + 0.1}]]
    set covered 0
    foreach area [concat $hard $soft] {
      if { [overlaps $centre $area] } {
        set covered 1
      }
    }
    if { !$covered } {
      fail keepouts "the channel between [$inst getName] and [$other getName] has no blockage"
    }
  }
}
pass keepouts "cells clear of macro halos and hard blockages, soft blockages under $soft_limit% full, every channel covered"

# UTILIZATION AT THE FLOORPLAN
# Read from the floorplan's own DEF, which holds the synthesized netlist after
# the scan swap, the taps and the macros, before placement repairs and sizes
# any cell. Its core is the box of its rows.
proc floorplan_use { path } {
  set file [open $path]
  set units 1000.0
  set section ""
  set area 0.0
  set cells 0
  set rows {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> value] } {
      set units [expr {double($value)}]
    } elseif { [regexp {^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site x y columns lines step_x step_y] } {
      set height 0
      foreach lib [[ord::get_db] getLibs] {
        if { [$lib findSite $site] ne "NULL" } {
          set height [[$lib findSite $site] getHeight]
        }
      }
      lappend rows [list $x $y [expr {$x + $columns * $step_x}] [expr {$y + $height + ($lines - 1) * $step_y}]]
    } elseif { [regexp {^COMPONENTS } $line] } {
      set section components
    } elseif { [regexp {^END COMPONENTS} $line] } {
      set section ""
    } elseif { $section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name] } {
      if { [regexp {__(fill|decap)} $name] } {
        continue
      }
      set master [[ord::get_db] findMaster $name]
      if { $master eq "NULL" } {
        close $file
        return [list error "cell $name of the floorplan is in no LEF"]
      }
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cells
    }
  }
  close $file
  if { [llength $rows] == 0 } {
    return [list error "the floorplan has no rows"]
  }
  lassign [lindex $rows 0] lx ly ux uy
  foreach row $rows {
    lassign $row row_lx row_ly row_ux row_uy
    set lx [expr {min($lx, $row_lx)}]
    set ly [expr {min($ly, $row_ly)}]
    set ux [expr {max($ux, $row_ux)}]
    set uy [expr {max($uy, $row_uy)}]
  }
  set core_area [expr {($ux - $lx) * ($uy - $ly) / ($units * $units)}]
  return [list ok $cells $area $core_area]
}

if { ![info exists ::env(FLOORPLAN_DEF)] || ![file readable $::env(FLOORPLAN_DEF)] } {
  fail utilization "no readable floorplan DEF given in the environment variable FLOORPLAN_DEF"
} else {
  lassign [floorplan_use $::env(FLOORPLAN_DEF)] status cells_at_floorplan area core_area
  if { $status ne "ok" } {
    fail utilization $cells_at_floorplan
  } else {
    set utilization [expr {100.0 * $area / $core_area}]
    if { abs($utilization - 45.0) > 1.0 } {
      fail utilization [format "%.2f%% at the floorplan, not 45%% (%d cells, taps and macros, %.0f of %.0f um2)" \
        $utilization $cells_at_floorplan $area $core_area]
    }
  }
}
set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
if { abs($ratio - 1.5) > 0.001 } {
  fail utilization [format "the die is %.1f by %.1f um, not 3:2" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
}
if { [info exists utilization] } {
  pass utilization [format "%.2f%% at the floorplan (%d cells, taps and macros, %.0f of %.0f um2) on a 3:2 die of %.2f by %.2f um" \
    $utilization $cells_at_floorplan $area $core_area [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
}

# PIN SIDES
set west_ux $core_lx
set rows_ly $core_uy
set rows_uy $core_ly
set east_ly $core_uy
foreach inst $srams {
  lassign [box_of $inst] lx ly ux uy
  set rows_ly [expr {min($rows_ly, $ly)}]
  set rows_uy [expr {max($rows_uy, $uy)}]
  if { $lx + $ux < $core_lx + $core_ux } {
    set west_ux [expr {max($west_ux, $ux)}]
  } else {
    set east_ly [expr {min($east_ly, $ly)}]
  }
}

proc pin_place { bterm } {
  upvar die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  set distances [list [expr {$die_uy - $y}] north [expr {$y - $die_ly}] south \
                   [expr {$x - $die_lx}] west [expr {$die_ux - $x}] east]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return [list $side $x $y $layer]
}

set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^([^\[]+)\[(\d+)\]$} [$bterm getName] -> base bit] } {
    if { ![dict exists $bus_width $base] || [dict get $bus_width $base] <= $bit } {
      dict set bus_width $base [expr {$bit + 1}]
    }
  }
}
set by_layer [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set place [pin_place $bterm]
  if { $place eq "" } {
    fail pins "$name is not placed"
    continue
  }
  lassign $place side x y layer
  dict lappend by_layer "$side $layer" [expr {$side in {north south} ? $x : $y}]
  set expected ""
  set band ""
  if { [regexp {^(phy_[^\[]+)\[(\d+)\]$} $name -> base bit] } {
    set phy [expr {$bit / ([dict get $bus_width $base] / 16)}]
    set expected [expr {$phy < 8 ? "north" : "south"}]
    lappend phy_x($phy) $x
    if { $layer ni {met2 met4} } {
      fail pins "$name is on $layer, not met2 or met4"
    }
  } elseif { [regexp {^phy_} $name] } {
    fail pins "$name is not a bus of sixteen phy fields"
  } elseif { [regexp {^s_axi_} $name] } {
    set expected west
    if { $y < $rows_uy } {
      fail pins "$name is at y = $y um, below the north band (from $rows_uy um)"
    }
  } elseif { [regexp {^pt_out_} $name] } {
    set expected west
    if { $y > $rows_ly } {
      fail pins "$name is at y = $y um, above the south band (up to $rows_ly um)"
    }
  } elseif { [regexp {^pt_in_} $name] } {
    set expected east
    if { $y > $east_ly } {
      fail pins "$name is at y = $y um, not below the east column (from $east_ly um)"
    }
  }
  if { $expected ne "" && $side ne $expected } {
    if { [info exists phy] && [regexp {^phy_} $name] } {
      fail pins "$name (phy $phy) is on the $side edge, not $expected"
    } else {
      fail pins "$name is on the $side edge, not $expected"
    }
  }
  if { $side in {west east} && $layer ne "met3" } {
    fail pins "$name is on $layer on the $side edge, not met3"
  }
}
for { set phy 0 } { $phy < 15 } { incr phy } {
  set next [expr {$phy + 1}]
  if { $phy == 7 || ![info exists phy_x($phy)] || ![info exists phy_x($next)] } {
    continue
  }
  set east_edge [lindex [lsort -real $phy_x($phy)] end]
  set west_edge [lindex [lsort -real $phy_x($next)] 0]
  if { $east_edge > $west_edge } {
    fail pins "phy $phy reaches x = $east_edge um, east of phy $next from x = $west_edge um"
  }
}
dict for {key positions} $by_layer {
  set layer [$tech findLayer [lindex $key 1]]
  set pitch [microns [expr {[lindex $key 0] in {north south} ? [$layer getPitchX] : [$layer getPitchY]}]]
  set previous -1e9
  foreach position [lsort -real $positions] {
    if { $position - $previous < $pitch - 0.001 } {
      fail pins "two pins on [lindex $key 1] of the [lindex $key 0] edge are [format %.3f [expr {$position - $previous}]] um apart, under one track"
    }
    set previous $position
  }
}
pass pins "phys 0-7 north and 8-15 south in order, s_axi and pt_out west, pt_in east, at least one track apart"

# SCAN CHAINS
# Chains are traced through buffers and inverters from scan_in[k] to
# scan_out[k]. Every sdfxtp is on exactly one chain, a chain has one clock,
# and every other flop has an asynchronous clear or set. Spare flops whose
# outputs are open are left out.
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Tells whether a net comes from the scan_en port through buffers.
proc from_scan_enable { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Tells whether an instance is the AND gate with scan_en that ends a chain.
proc enable_gate { inst } {
  if { ![regexp {__and2_\d+$} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [from_scan_enable [$iterm getNet]] } {
      return 1
    }
  }
  return 0
}

# Returns the scan data pins and output ports that a net reaches through
# buffers, inverters and the closing AND gate.
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found [list flop $inst]
      } elseif { [is_buffer $inst] || ([enable_gate $inst] && ![from_scan_enable $net]) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [is_spare $inst] && [outputs_open $inst] } {
    continue
  }
  if { [string match *__sdfxtp_* $master] } {
    dict set scan_flops [$inst getName] ""
  } elseif { [regexp {__(df|sdf|edf|dlx|dlr)} $master] && [$inst findITerm RESET_B] == "NULL" && [$inst findITerm SET_B] == "NULL" } {
    fail chains "[$inst getName] ($master) is a flop outside the scan chains"
  }
}
set chains 0
set domains {}
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  set chain $chains
  incr chains
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while { 1 } {
    if { $net == "NULL" } {
      fail chains "chain $chain breaks after $length flops"
      break
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail chains "chain $chain forks or ends after $length flops, at net [$net getName] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind eq "port" } {
      if { $object ne "scan_out\[$chain\]" } {
        fail chains "chain $chain ends on $object"
      }
      break
    }
    set name [$object getName]
    if { ![dict exists $scan_flops $name] } {
      fail chains "chain $chain runs through [$object getName], which is no scan flop"
      break
    }
    if { [dict get $scan_flops $name] ne "" } {
      fail chains "$name is on chains [dict get $scan_flops $name] and $chain"
      break
    }
    dict set scan_flops $name $chain
    lappend clocks [clock_port [[$object findITerm CLK] getNet]]
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] != 1 } {
    fail chains "chain $chain has the clocks {$clocks}, not one"
  }
  lappend domains [lindex $clocks 0]
  if { $last ne "" } {
    set source [[[$last findITerm D] getNet] getFirstOutput]
    if { $source != "NULL" && [[$source getInst] findITerm CLK] != "NULL" } {
      set source [$source getInst]
      if { ![dict exists $scan_flops [$source getName]] || [clock_port [[$source findITerm CLK] getNet]] ne [lindex $clocks 0] } {
        fail chains "chain $chain ends on [$last getName], the first stage of a synchroniser"
      }
    }
  }
  puts "     chain $chain: $length flops on [lindex $clocks 0]"
}
if { $chains != 8 } {
  fail chains "$chains scan inputs, not 8"
}
foreach port {clk s_axi_aclk} {
  if { [lsearch -exact $domains $port] < 0 } {
    fail chains "no chain is clocked from $port"
  }
}
dict for {name chain} $scan_flops {
  if { $chain eq "" } {
    fail chains "scan flop $name is on no chain"
  }
}

# The scan enable reaches every SCE through a tree of buffers.
set nets {}
if { [$block findBTerm scan_en] == "NULL" } {
  fail chains "the design has no scan_en port"
} else {
  set nets [list [[$block findBTerm scan_en] getNet]]
}
set reached 0
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "SCE" } {
      incr reached
    }
  }
  if { $loads > 32 } {
    fail chains "scan enable net [$net getName] drives $loads loads"
  }
}
set scan_count [dict size $scan_flops]
if { $reached < $scan_count } {
  fail chains "scan_en reaches $reached of $scan_count scan enables through buffers"
}
pass chains "$scan_count scan flops on $chains chains, one clock each, scan_en buffered"

# CHAIN ENDS
# The AND gate that closes a chain stands beside its scan_out pin, measured
# from the gate's centre to the pin's centre along both axes.
set end_limit 50.0
set farthest 0.0
if { $chains == 0 } {
  fail ends "no scan_out pins to measure"
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fail ends "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set gate "NULL"
  set net [$port getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    if { [enable_gate [$driver getInst]] } {
      set gate [$driver getInst]
      break
    }
    if { ![is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $gate == "NULL" } {
    fail ends "scan_out\[$chain\] is not driven through buffers by an AND gate with scan_en"
    continue
  }
  lassign [pin_place $port] side pin_x pin_y
  lassign [box_of $gate] lx ly ux uy
  set distance [expr {abs(($lx + $ux) / 2 - $pin_x) + abs(($ly + $uy) / 2 - $pin_y)}]
  set farthest [expr {max($farthest, $distance)}]
  puts [format "     chain end %d: %s is %.1f um from scan_out\[%d\] on the %s edge" \
    $chain [$gate getName] $distance $chain $side]
  if { $distance > $end_limit } {
    fail ends [format "%s is %.1f um from scan_out\[%d\], over %.0f um" [$gate getName] $distance $chain $end_limit]
  }
}
pass ends [format "every chain's closing gate within %.1f um of its scan_out pin (limit %.0f um)" $farthest $end_limit]

# SPARE CELLS
# A cluster is named spare_<unit>_<index>, with its tie cell spare_<unit>_tie.
# Every input is tied to that cell's output, but a flop's clock, which is on
# clk, and every output is open. Arbiter and tracker clusters lie in the
# channel beside the unit's median cell, phy clusters in the phy's own band
# beside the median of its port registers there, and the register file's
# cluster beside the median of the read mux and the AXI slave.
set spare_mix {
  inv_2 3 buf_2 2 nand2_2 3 nor2_2 3 and2_2 1 or2_2 1 nand3_1 1 nor3_1 1
  a21oi_2 2 o21ai_2 2 xor2_2 1 xnor2_2 1 mux2_2 1 sdfxtp_1 2
}
set unit_limit 100.0
set spread_limit 60.0
set spare_units {}
foreach group {0 1 2 3} {
  lappend spare_units arbiter$group tracker$group
}
for { set phy 0 } { $phy < 16 } { incr phy } {
  lappend spare_units phy$phy
}
lappend spare_units regfile
set planned_cells 0
dict for {kind count} $spare_mix {
  incr planned_cells $count
}

set channel_lx $west_ux
set channel_ux $core_ux
foreach inst $srams {
  lassign [box_of $inst] lx ly ux uy
  if { $lx + $ux >= $core_lx + $core_ux } {
    set channel_ux [expr {min($channel_ux, $lx)}]
  }
}

proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set spare_cells [dict create]
set spare_ties [dict create]
set unit_x [dict create]
set unit_y [dict create]

# Port registers are the flops that a phy pin meets through buffers.
proc is_register { inst } {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL"}]
}

proc pin_registers { bterm } {
  set found {}
  set nets [list [$bterm getNet]]
  for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set toward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if { !$toward } {
          continue
        }
        if { [is_register $inst] } {
          lappend found $inst
        } elseif { [is_buffer $inst] } {
          foreach other [$inst getITerms] {
            set away [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if { $away && [$other getNet] != "NULL" } {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

foreach bterm [$block getBTerms] {
  if { ![regexp {^(phy_\w+)\[(\d+)\]$} [$bterm getName] -> base bit] } {
    continue
  }
  set phy [expr {$bit / ([dict get $bus_width $base] / 16)}]
  foreach inst [pin_registers $bterm] {
    lassign [box_of $inst] lx ly ux uy
    set y [expr {($ly + $uy) / 2}]
    if { ($phy < 8 && $y > $rows_uy) || ($phy >= 8 && $y < $rows_ly) } {
      dict set port_registers phy$phy [$inst getName] [list [expr {($lx + $ux) / 2}] $y]
    }
  }
}
foreach {unit registers} [expr {[info exists port_registers] ? $port_registers : {}}] {
  foreach {name point} $registers {
    dict lappend unit_x $unit [lindex $point 0]
    dict lappend unit_y $unit [lindex $point 1]
  }
}
# The read mux is the logic in the input cones of the AXI slave's read data
# registers.
set pending {}
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  if { [string match u_axi_slave.* $name] } {
    lassign [box_of $inst] lx ly ux uy
    dict lappend unit_x regfile [expr {($lx + $ux) / 2}]
    dict lappend unit_y regfile [expr {($ly + $uy) / 2}]
  }
  if { [regexp {^u_axi_slave\.rdata_q\[\d+\]} $name] } {
    lappend pending [[$inst findITerm D] getNet]
  }
}
set seen [dict create]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { $net == "NULL" || [dict exists $seen [$net getId]] } {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [is_register $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [box_of $inst] lx ly ux uy
    dict lappend unit_x regfile [expr {($lx + $ux) / 2}]
    dict lappend unit_y regfile [expr {($ly + $uy) / 2}]
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend pending [$input getNet]
      }
    }
  }
}

foreach inst $cells {
  set name [$inst getName]
  if { [regexp {^spare_([a-z]+\d*)_(tie|\d+)$} $name -> unit index] } {
    if { $unit ni $spare_units } {
      fail spares "$name belongs to no planned cluster"
    } elseif { $index eq "tie" } {
      dict set spare_ties $unit $inst
    } else {
      dict lappend spare_cells $unit $inst
    }
  } elseif { [is_spare $inst] } {
    fail spares "$name is not named as a spare cell or tie of a cluster"
  } elseif { [regexp {^u_cm\.arbiter\[(\d)\]\.(group_arbiter|tracker)\.} [string map {\\ {}} $name] -> group module] } {
    set unit [expr {$module eq "tracker" ? "tracker" : "arbiter"}]$group
    lassign [box_of $inst] lx ly ux uy
    dict lappend unit_x $unit [expr {($lx + $ux) / 2}]
    dict lappend unit_y $unit [expr {($ly + $uy) / 2}]
  }
}

set missing {}
set found_cells 0
set kinds [dict create]
set places [dict create]
foreach unit $spare_units {
  if { ![dict exists $spare_cells $unit] } {
    lappend missing $unit
    continue
  }
  set members [dict get $spare_cells $unit]
  incr found_cells [llength $members]

  # Mix
  set counts [dict create]
  foreach inst $members {
    dict incr counts [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  }
  set wrong {}
  foreach kind [lsort -unique [concat [dict keys $spare_mix] [dict keys $counts]]] {
    set planned [expr {[dict exists $spare_mix $kind] ? [dict get $spare_mix $kind] : 0}]
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if { $count != $planned } {
      lappend wrong "$count $kind for $planned"
    }
    dict incr kinds $kind $count
  }
  if { [llength $wrong] > 0 } {
    fail spares "cluster $unit has [join $wrong {, }]"
  }

  # Ties and open outputs
  if { ![dict exists $spare_ties $unit] } {
    fail spares "cluster $unit has no tie cell spare_${unit}_tie"
    set tie_nets {}
  } else {
    set tie [dict get $spare_ties $unit]
    set tie_nets {}
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend tie_nets [$iterm getNet]
      }
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isInputSignal] } {
        if { $pin eq "CLK" } {
          if { $net == "NULL" || [clock_port $net] ne "clk" } {
            fail spares "[$inst getName] has its clock off clk"
          }
        } elseif { $net == "NULL" || $net ni $tie_nets } {
          fail spares "[$inst getName] has input $pin not tied to spare_${unit}_tie"
        }
      }
    }
    if { ![outputs_open $inst] } {
      fail spares "[$inst getName] drives logic"
    }
  }

  # Place
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [box_of $inst] lx ly ux uy
    lappend xs [expr {($lx + $ux) / 2}]
    lappend ys [expr {($ly + $uy) / 2}]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spread 0.0
  foreach x $xs y $ys {
    set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if { $spread > $spread_limit } {
    fail spares [format "cluster %s spreads %.1f um from its centre, over %.0f um" $unit $spread $spread_limit]
  }
  if { [regexp {^phy(\d+)$} $unit -> phy] } {
    set band [expr {$phy < 8 ? "north" : "south"}]
    set inside [expr {$phy < 8 ? $centre_y > $rows_uy : $centre_y < $rows_ly}]
    if { !$inside } {
      fail spares [format "cluster %s at (%.1f, %.1f) is outside the %s band" $unit $centre_x $centre_y $band]
    }
    dict incr places "the $band band"
  } elseif { $unit eq "regfile" } {
    dict incr places "the register file"
  } else {
    if { $centre_x < $channel_lx || $centre_x > $channel_ux } {
      fail spares [format "cluster %s at x = %.1f um is outside the channel (%.1f to %.1f um)" \
        $unit $centre_x $channel_lx $channel_ux]
    }
    dict incr places "the channel"
  }
  set distance "none"
  if { ![dict exists $unit_x $unit] } {
    fail spares "cluster $unit has no cells of its unit to lie beside"
  } else {
    set distance [expr {abs($centre_x - [median [dict get $unit_x $unit]]) + abs($centre_y - [median [dict get $unit_y $unit]])}]
    if { $distance > $unit_limit } {
      fail spares [format "cluster %s is %.1f um from the median of its unit, over %.0f um" $unit $distance $unit_limit]
    }
    set distance [format "%.1f um" $distance]
  }
  puts [format "     spares %-9s %2d cells at (%6.1f, %6.1f), %8s from its unit, spread %4.1f um" \
    $unit [llength $members] $centre_x $centre_y $distance $spread]
}
if { [llength $missing] > 0 } {
  fail spares "[llength $missing] of [llength $spare_units] clusters missing: $missing"
}
set planned_total [expr {$planned_cells * [llength $spare_units]}]
if { $found_cells != $planned_total } {
  fail spares "$found_cells spare cells, not $planned_total"
}
set mix_text {}
dict for {kind count} $kinds {
  lappend mix_text "$count $kind"
}
set place_text {}
dict for {place count} $places {
  lappend place_text "$count in $place"
}
pass spares "$found_cells cells in [expr {[llength $spare_units] - [llength $missing]}] clusters ([join $place_text {, }]): [join $mix_text {, }]"

finish

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_WORK)
set_thread_count $::env(ECO_THREADS)

# The change may use only these layers, and reroute only nets whose wiring lies on them
set eco_layers $::env(ECO_LAYERS)
set eco_routing_layers {}
foreach layer $eco_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if { $tech_layer == "NULL" } {
    utl::error FLW 970 "layer $layer is not in the technology"
  }
  if { [$tech_layer getType] eq "ROUTING" && $layer ne "li1" } {
    lappend eco_routing_layers $layer
  }
}
if { [llength $eco_routing_layers] == 0 } {
  utl::error FLW 971 "no routing layer above li1 among $eco_layers"
}

# With ECO_BRANCH at yes, a net that only gains a pin of the mux keeps its wiring, which may then
# lie on any layer, and the term may be cut
if { $::env(ECO_BRANCH) ni {yes no} } {
  utl::error FLW 996 "ECO_BRANCH is $::env(ECO_BRANCH), not yes or no"
}
set branching [expr {$::env(ECO_BRANCH) eq "yes"}]

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { first second } {
  lassign [centre_of $first] x1 y1
  lassign [centre_of $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc distance_to_net { inst net } {
  set nearest {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend nearest [distance $inst [$iterm getInst]]
    }
  }
  return [tcl::mathfunc::min {*}$nearest]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_register { inst } {
  return [expr {[$inst findITerm CLK] != "NULL" || [[$inst getMaster] isBlock]}]
}

proc kind_of { inst } {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
  return $kind
}

proc wire_layers { net } {
  set layers {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc on_eco_layers { net } {
  foreach layer [wire_layers $net] {
    if { $layer ni $::eco_layers } {
      return 0
    }
  }
  return 1
}

# Each shape of a net's wiring as its via (or NULL) and the via's place, then a layer and a box for
# each of its layers
proc wire_elements { net } {
  set elements {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set element [list $via $x $y]
      foreach box [$via getBoxes] {
        lappend element [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set element [list NULL 0 0 [[$shape getTechLayer] getName] [corners [$shape getBox]]]
    }
    lappend elements $element
  }
  return $elements
}

proc wire_boxes { net } {
  return [concat {*}[lmap element [wire_elements $net] { lrange $element 3 end }]]
}

proc corners { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc gap { first second } {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [expr {max(0, max($x1, $u1) - min($x2, $u2)) + max(0, max($y1, $v1) - min($y2, $v2))}]
}

proc pin_layers { iterm } {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] != "NULL" } {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

proc touches { net iterm } {
  set box [corners [$iterm getBBox]]
  foreach {layer shape} [wire_boxes $net] {
    if { $layer in [pin_layers $iterm] && [gap $shape $box] == 0 } {
      return 1
    }
  }
  return 0
}

# Number of pieces that a net's wiring falls into, where shapes on one layer that touch, and the
# layers of one via, are joined
proc wire_pieces { net } {
  set elements [lmap element [wire_elements $net] { lrange $element 3 end }]
  set count [llength $elements]
  set root [lsearch -all [lrepeat $count x] x]
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set joined 0
      foreach {layer box} [lindex $elements $first] {
        foreach {other_layer other_box} [lindex $elements $second] {
          if { $layer eq $other_layer && [gap $box $other_box] == 0 } {
            set joined 1
          }
        }
      }
      if { $joined } {
        set from [lindex $root $second]
        set to [lindex $root $first]
        set root [lmap index $root { expr {$index == $from ? $to : $index} }]
      }
    }
  }
  return [llength [lsort -unique $root]]
}

# A wire as its paths, each a list of a layer with its wire type, then points, vias and patches
proc wire_paths { net } {
  set paths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op == $::odb::dbWireDecoder_PATH } {
      lappend paths [list [list [$decoder getLayer] [$decoder getWireType]]]
    } elseif { $op == $::odb::dbWireDecoder_POINT } {
      lset paths end end+1 [list point {*}[$decoder getPoint]]
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      lset paths end end+1 [list via [$decoder getTechVia]]
    } elseif { $op == $::odb::dbWireDecoder_RECT } {
      lset paths end end+1 [list rect {*}[$decoder getRect]]
    } else {
      utl::error FLW 959 "net [plain_name $net] has wiring other than plain paths, vias and patches"
    }
  }
  return $paths
}

proc write_paths { net paths } {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    $encoder newPath {*}[lindex $path 0]
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
}

# A path lands on a pin where it starts on the pin's layer at a point inside the pin
proc lands_on { path iterm } {
  lassign [corners [$iterm getBBox]] x1 y1 x2 y2
  if { [[lindex $path 0 0] getName] ni [pin_layers $iterm] } {
    return 0
  }
  foreach item [lrange $path 1 end] {
    lassign $item kind x y
    if { $kind eq "point" && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

# READ DATA REGISTERS

# The read data register of each bit, and the bits that each net of the read mux reaches
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_axi_slave\.rdata_q\[(\d+)\]} [plain_name $inst] -> bit] } {
    dict set registers $bit $inst
  }
}
if { [dict size $registers] != 32 } {
  utl::error FLW 980 "found [dict size $registers] read data registers, not 32"
}

set reached [dict create]
dict for {bit register} $registers {
  set pending [list [[$register findITerm D] getNet]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    dict lappend reached [$net getId] $bit
    set driver [driver_of $net]
    if { $driver == "NULL" || [is_register $driver] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
}

# NETS OF THE CHANGE

# The ID reads 5345h in bits 15:0, the tracker depth in bits 23:16 and the base's layout
# revision in bits 31:24, and its select alone reaches the read data registers of its ones
set depth $::env(ECO_DEPTH)
set base_revision [scan $::env(ECO_BASE_REVISION) %x]
if { ![string is integer -strict $depth] || $depth < 1 || $depth > 255 || $base_revision eq ""
  || $base_revision > 255 } {
  utl::error FLW 972 "depth $depth or base revision $::env(ECO_BASE_REVISION)h is not a byte"
}
set id_word [expr {($base_revision << 24) | ($depth << 16) | 0x5345}]
set id_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  if { ($id_word >> $bit) & 1 } {
    lappend id_bits $bit
  }
}
set eco_bit $::env(ECO_BIT)
if { ![dict exists $registers $eco_bit] || $eco_bit in $id_bits } {
  utl::error FLW 973 [format "bit %s is not one that the base's ID (%08Xh) reads low" $eco_bit $id_word]
}
utl::info FLW 974 [format "the base's ID reads %08Xh, so its select reaches bits %s" $id_word $id_bits]

set select_candidates {}
dict for {id bits} $reached {
  if { [lsort -integer -unique $bits] eq $id_bits } {
    lappend select_candidates [odb::dbNet_getNet $block $id]
  }
}

# Of the select and its complement, the mux takes the select, which is not an inverter's output
set select_net NULL
foreach net $select_candidates {
  if { ![string match inv_* [kind_of [driver_of $net]]] } {
    if { $select_net != "NULL" } {
      utl::error FLW 981 "more than one ID select: [plain_name $select_net] and [plain_name $net]"
    }
    set select_net $net
  }
}
if { $select_net == "NULL" } {
  utl::error FLW 982 "no net reaches the ID's bits alone"
}
if { !$branching && ![on_eco_layers $select_net] } {
  utl::error FLW 975 "ID select [plain_name $select_net] is wired on [wire_layers $select_net], not on $eco_layers alone"
}

# The read acknowledge is taken from the register's own buffer tree, at a net of the
# register's polarity whose wiring lies on the layers of the change, or at any such net where
# it keeps its wiring
set ack_register NULL
foreach inst [$block getInsts] {
  if { [regexp {^u_regfile\.ack_q} [plain_name $inst]] } {
    set ack_register $inst
  }
}
if { $ack_register == "NULL" } {
  utl::error FLW 995 "no read acknowledge register"
}
set ack_candidates {}
set pending [list [[$ack_register findITerm Q] getNet] 0]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net inversions]
  if { $inversions % 2 == 0 && ($branching || [on_eco_layers $net]) } {
    lappend ack_candidates $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(buf|inv)_} [kind_of $inst] -> kind] } {
      lappend pending [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet] \
        [expr {$inversions + ($kind eq "inv")}]
    }
  }
}

if { [llength $ack_candidates] == 0 } {
  utl::error FLW 976 "no net of the read acknowledge's polarity is wired on $eco_layers alone"
}

# The bit's read data is an OR of terms at its register, behind any buffers. The term whose
# driver stands nearest the OR is broken, so that the least wiring is taken up. Where nets keep
# their wiring, the term is chosen with the spare instead, and may be cut.
set register [dict get $registers $eco_bit]
set gate [driver_of [[$register findITerm D] getNet]]
while { $gate != "NULL" && [regexp {^(buf|dlygate)} [kind_of $gate]] } {
  set gate [driver_of [[$gate findITerm A] getNet]]
}
if { $gate == "NULL" || ![regexp {^or[234]_} [kind_of $gate]] } {
  utl::error FLW 983 "bit $eco_bit's register is not driven by an OR"
}
set gate_pins {}
foreach iterm [$gate getITerms] {
  if { [$iterm isInputSignal] } {
    lappend gate_pins [[$iterm getMTerm] getName]
  }
}
set break_pin ""
set break_pins {}
foreach pin [lsort $gate_pins] {
  set net [[$gate findITerm $pin] getNet]
  if { [llength [$net getITerms]] != 2 || (!$branching && ![on_eco_layers $net]) } {
    continue
  }
  lappend break_pins $pin
  set length [distance $gate [driver_of $net]]
  if { $break_pin eq "" || $length < $break_length } {
    set break_pin $pin
    set break_length $length
  }
}
if { $break_pin eq "" } {
  utl::error FLW 984 "no input of [plain_name $gate] can be broken on the layers $eco_layers"
}
set term_net [[$gate findITerm $break_pin] getNet]
set cut ""

# A term wired on the layers may be routed anew from its driver to the mux and from the mux to
# the OR. Any term may instead be cut at the pin at its end nearer the mux. The net at the other
# end then keeps the wiring and takes a branch to the mux, and the mux is routed to the cut pin.
proc break_costs { mux gate pin } {
  set net [[$gate findITerm $pin] getNet]
  set driver [driver_of $net]
  set costs [list driver [expr {2 * [distance $mux $driver]}] gate [expr {2 * [distance $mux $gate]}]]
  if { [on_eco_layers $net] } {
    lappend costs "" [expr {[distance $mux $driver] + [distance $mux $gate] - [distance $driver $gate]}]
  }
  return $costs
}

# SPARE MUX

# Of the free spare muxes whose tie net is wired on the layers, the one whose inputs and output
# lie nearest in sum is taken
set spares $::env(ECO_SPARES)
set mux NULL
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if { ![regexp {^spare_.*_\d+$} $name] || ![string match $spares $name] || ![string match mux2_* [kind_of $inst]] } {
    continue
  }
  set tie [[$inst findITerm S] getNet]
  if { [[$inst findITerm X] getNet] != "NULL" || $tie == "NULL" || ![on_eco_layers $tie] } {
    continue
  }
  set ack_net NULL
  foreach net $ack_candidates {
    set length [distance_to_net $inst $net]
    if { $ack_net == "NULL" || $length < $ack_length } {
      set ack_net $net
      set ack_length $length
    }
  }
  if { $branching } {
    set term_cost ""
    foreach pin $break_pins {
      foreach {end length} [break_costs $inst $gate $pin] {
        if { $term_cost eq "" || $length < $term_cost } {
          set term_cost $length
          set term_break [list $pin $end]
        }
      }
    }
    set cost [expr {$ack_length + [distance_to_net $inst $select_net] + $term_cost}]
  } else {
    set cost [expr {$ack_length + [distance_to_net $inst $select_net] \
      + [distance_to_net $inst $term_net] + [distance $inst $gate]}]
  }
  if { $mux == "NULL" || $cost < $mux_cost } {
    set mux $inst
    set mux_cost $cost
    set mux_ack_net $ack_net
    if { $branching } {
      lassign $term_break break_pin cut
    }
  }
}
if { $mux == "NULL" } {
  utl::error FLW 985 "no free spare mux among $spares with its tie net on $eco_layers"
}
set ack_net $mux_ack_net
set tie_net [[$mux findITerm S] getNet]
set term_net [[$gate findITerm $break_pin] getNet]
utl::info FLW 986 [format "spare %s, about %.0f um from the nets it joins" [plain_name $mux] \
  [expr {double($mux_cost) / $dbu}]]
set how [dict get {"" "routed anew" driver "cut at its driver" gate "cut at the OR"} $cut]
utl::info FLW 969 "term [plain_name $term_net] at [plain_name $gate]/$break_pin is broken, and $how"

# CHANGE

# The mux passes the acknowledge while the ID is selected, and the broken term otherwise, so
# that the bit reads ack AND (ID select OR the term) and the ID reads it high
foreach pin {A0 A1 S} {
  [$mux findITerm $pin] disconnect
}
set revision_net [odb::dbNet_create $block eco_$::env(ECO_NAME)_id_revision]
[$gate findITerm $break_pin] disconnect
[$gate findITerm $break_pin] connect $revision_net
[$mux findITerm X] connect $revision_net
[$mux findITerm A0] connect $term_net
[$mux findITerm A1] connect $ack_net
[$mux findITerm S] connect $select_net

set touched [list $tie_net $term_net $ack_net $select_net $revision_net]
set branches [dict create]
foreach net [list $ack_net $select_net] pin {A1 S} {
  if { $branching && [$net getWire] != "NULL" } {
    dict set branches [$net getId] [$mux findITerm $pin]
  }
}
foreach iterm [$term_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set driver_pin $iterm
  }
}
if { $cut eq "driver" } {
  set keeper $revision_net
  set cut_pin $driver_pin
  set far_pin [$gate findITerm $break_pin]
  dict set branches [$keeper getId] [$mux findITerm X]
} elseif { $cut eq "gate" } {
  set keeper $term_net
  set cut_pin [$gate findITerm $break_pin]
  set far_pin $driver_pin
  dict set branches [$keeper getId] [$mux findITerm A0]
}

set before 0
set kept [dict create]
foreach net $touched {
  set length [expr {[$net getWire] == "NULL" ? 0 : [[$net getWire] getLength]}]
  set before [expr {$before + $length}]
  utl::info FLW 987 [format "net %s: %d pins, %.2f um on %s" [plain_name $net] [llength [$net getITerms]] \
    [expr {double($length) / $dbu}] [wire_layers $net]]
  if { [dict exists $branches [$net getId]] } {
    dict set kept [$net getId] $length
  }
}

# CUT

# The paths of the term's wiring that land on the cut pin are removed, and the rest goes to the
# net at the far end, which must then reach the far pin alone and in one piece
if { $cut ne "" } {
  set paths [wire_paths $term_net]
  odb::dbWire_destroy [$term_net getWire]
  set remaining {}
  set removed {}
  foreach path $paths {
    if { [lands_on $path $cut_pin] } {
      lappend removed $path
    } else {
      lappend remaining $path
    }
  }
  set removed_layers {}
  foreach path $removed {
    lappend removed_layers [[lindex $path 0 0] getName]
    foreach item $path {
      if { [lindex $item 0] eq "via" } {
        lappend removed_layers {*}[lmap box [[lindex $item 1] getBoxes] { [$box getTechLayer] getName }]
      }
    }
  }
  set removed_layers [lsort -unique $removed_layers]
  set cut_name "[plain_name [$cut_pin getInst]]/[[$cut_pin getMTerm] getName]"
  if { [llength $removed] == 0 || [llength $remaining] == 0 } {
    utl::error FLW 967 "the term's wiring cannot be cut at $cut_name: [llength $removed] of [llength $paths] paths land there"
  }
  foreach layer $removed_layers {
    if { $layer ni $eco_layers } {
      utl::error FLW 967 "the cut at $cut_name would remove wiring on $layer"
    }
  }
  write_paths $keeper $remaining
  if { [touches $keeper $cut_pin] || ![touches $keeper $far_pin] || [wire_pieces $keeper] != 1 } {
    utl::error FLW 967 "the term's wiring, cut at $cut_name, does not reach its far pin alone and in one piece"
  }
  dict set kept [$keeper getId] [[$keeper getWire] getLength]
  utl::info FLW 968 [format "%d of %d paths cut at %s on %s, and %.2f um kept by net %s" [llength $removed] \
    [llength $paths] $cut_name $removed_layers [expr {double([dict get $kept [$keeper getId]]) / $dbu}] \
    [plain_name $keeper]]
}

foreach net $touched {
  if { [$net getWire] != "NULL" && ![dict exists $branches [$net getId]] } {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $out/edited.def

# The finishing step finds each kept shape again in the final layout, and judges only the rest
set channel [open $out/kept.txt w]
dict for {id pin} $branches {
  set net [odb::dbNet_getNet $block $id]
  foreach {layer box} [wire_boxes $net] {
    puts $channel "[plain_name $net] $layer $box"
  }
}
close $channel

# BRANCHES

# A kept net's branch runs from its new pin to the nearest shape of its wiring on the change's
# routing layers, which becomes a pin of the net for this session, or else to its nearest pin.
# A shape is taken ahead of a pin because every pin already has a contact of the kept wiring, and
# a small pin may have no room for a second one.
set targets [dict create]
dict for {id pin} $branches {
  set net [odb::dbNet_getNet $block $id]
  set from [corners [$pin getBBox]]
  set target NULL
  foreach {layer box} [wire_boxes $net] {
    if { $layer in $eco_routing_layers && ($target == "NULL" || [gap $from $box] < $target_gap) } {
      set target [list $layer {*}$box]
      set target_gap [gap $from $box]
    }
  }
  foreach iterm [$net getITerms] {
    if { $target == "NULL" && $iterm ne $pin } {
      set length [gap $from [corners [$iterm getBBox]]]
      if { $target == "NULL" || $length < $target_gap } {
        set target $iterm
        set target_gap $length
      }
    }
  }
  dict set targets $id $target
}

# HELD WIRING

# Every other net keeps its wiring. Near the change it becomes special wiring, which the router
# takes as fixed, and elsewhere it is dropped from this session, so that the router sees only the
# touched nets. The wiring is spliced back from the edited layout afterwards.
set margin [expr {100 * $dbu}]
set window [odb::Rect]
$window mergeInit
foreach net $touched {
  if { [dict exists $branches [$net getId]] } {
    $window merge [[[[dict get $branches [$net getId]] getInst] getBBox] getBox]
    set target [dict get $targets [$net getId]]
    if { [llength $target] == 1 } {
      $window merge [[[$target getInst] getBBox] getBox]
    } else {
      $window merge [odb::Rect {*}[lrange $target 1 end]]
    }
    continue
  }
  foreach iterm [$net getITerms] {
    $window merge [[[$iterm getInst] getBBox] getBox]
  }
}
set window [odb::Rect [expr {[$window xMin] - $margin}] [expr {[$window yMin] - $margin}] \
  [expr {[$window xMax] + $margin}] [expr {[$window yMax] + $margin}]]

set touched_ids [lmap net $touched { $net getId }]
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getId] in $touched_ids } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set boxes {}
    set near 0
    $shapes begin $wire
    while { [$shapes next $shape] } {
      set box [$shape getBox]
      if { [$box intersects $window] } {
        set near 1
      }
      if { [$shape isVia] } {
        set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend boxes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { $near } {
      set special [odb::dbSWire_create $net ROUTED]
      foreach item $boxes {
        if { [lindex $item 0] eq "via" } {
          odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
        } else {
          odb::dbSBox_create $special {*}$item NONE
        }
      }
      incr held
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
utl::info FLW 988 "$held nets held as special wiring near the change"

# A kept net's own wiring is special wiring of the same net here, so the branch may join it. Its
# pins other than the new one and the target are set loose for this session, so that the router
# connects only those two. Where a kept via or wire lands on a loose pin, only the via's top
# metal is held, since the router would take the rest as shorts to the pin, specks below the
# minimum area and cuts without enclosure.
set loose [dict create]
set taps [dict create]
dict for {id pin} $branches {
  set net [odb::dbNet_getNet $block $id]
  set target [dict get $targets $id]
  set pin_boxes {}
  dict set loose $id {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $pin && $iterm ne $target } {
      foreach layer [pin_layers $iterm] {
        lappend pin_boxes $layer [corners [$iterm getBBox]]
      }
      dict lappend loose $id $iterm
    }
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach element [wire_elements $net] {
    set boxes [lassign $element via x y]
    set on_pin 0
    foreach {layer box} $boxes {
      foreach {pin_layer pin_box} $pin_boxes {
        if { $layer eq $pin_layer && [gap $box $pin_box] == 0 } {
          set on_pin 1
        }
      }
    }
    if { $via != "NULL" && !$on_pin } {
      odb::dbSBox_create $special $via $x $y NONE
    } elseif { $via != "NULL" } {
      set top [[$via getTopLayer] getName]
      odb::dbSBox_create $special [$via getTopLayer] {*}[dict get $boxes $top] NONE
    } elseif { !$on_pin } {
      odb::dbSBox_create $special [[ord::get_db_tech] findLayer [lindex $boxes 0]] {*}[lindex $boxes 1] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  foreach iterm [dict get $loose $id] {
    $iterm disconnect
  }
  if { [llength $target] > 1 } {
    set tap [odb::dbBTerm_create $net eco_tap_$id]
    $tap setIoType INPUT
    set tap_pin [odb::dbBPin_create $tap]
    odb::dbBox_create $tap_pin [[ord::get_db_tech] findLayer [lindex $target 0]] {*}[lrange $target 1 end]
    $tap_pin setPlacementStatus PLACED
    dict set taps $id $tap
  }
}

# ROUTING

set_routing_layers -signal [lindex $eco_routing_layers 0]-[lindex $eco_routing_layers end]
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer [lindex $eco_routing_layers 0] \
  -top_routing_layer [lindex $eco_routing_layers end] -output_drc $out/route_drc.rpt -verbose 1 \
  {*}$::env(ECO_ROUTE_OPTIONS)

set after 0
set channel [open $out/touched.txt w]
foreach net $touched {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 989 "net [plain_name $net] was not routed"
  }
  set length [[$net getWire] getLength]
  if { [dict exists $branches [$net getId]] } {
    set target [dict get $targets [$net getId]]
    if { [llength $target] == 1 } {
      set target "[plain_name [$target getInst]]/[[$target getMTerm] getName]"
    } else {
      set target [format "its %s at (%.2f, %.2f)" [lindex $target 0] \
        [expr {double([lindex $target 1] + [lindex $target 3]) / 2 / $dbu}] \
        [expr {double([lindex $target 2] + [lindex $target 4]) / 2 / $dbu}]]
    }
    set kept_length [dict get $kept [$net getId]]
    set after [expr {$after + $kept_length + $length}]
    puts $channel "[plain_name $net] branch"
    utl::info FLW 998 [format "net %s: %.2f um kept, branch of %.2f um on %s from %s to %s" [plain_name $net] \
      [expr {double($kept_length) / $dbu}] [expr {double($length) / $dbu}] [wire_layers $net] \
      [[[dict get $branches [$net getId]] getMTerm] getName] $target]
    continue
  }
  set after [expr {$after + $length}]
  puts $channel [plain_name $net]
  utl::info FLW 990 [format "net %s: %.2f um on %s" [plain_name $net] [expr {double($length) / $dbu}] \
    [wire_layers $net]]
}
close $channel
set added [expr {double($after - $before) / $dbu}]
utl::info FLW 991 [format "touched nets: %.2f um of wire before, %.2f um after, %.2f um added" \
  [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] $added]
if { $::env(ECO_MAX_ADDED_UM) ne "" && $added >= $::env(ECO_MAX_ADDED_UM) } {
  utl::error FLW 977 [format "the change adds %.2f um of wire, not under %s um" $added $::env(ECO_MAX_ADDED_UM)]
}

# Only the touched nets' wiring is written, since the held wiring is spliced from the edited layout.
# A kept net gets its pins back and loses its tap, and its branch alone is written.
dict for {id tap} $taps {
  odb::dbBTerm_destroy $tap
}
dict for {id iterms} $loose {
  foreach iterm $iterms {
    $iterm connect [odb::dbNet_getNet $block $id]
  }
}
dict for {id pin} $branches {
  [odb::dbNet_getNet $block $id] destroySWires
}
foreach net [$block getNets] {
  if { [$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $out/routed.def

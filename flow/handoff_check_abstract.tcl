# ABSTRACT AND NETLIST

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(HANDOFF_TOP)]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set failures {}

# PINS

# Every port of the netlist must have a pin of the same direction, and every signal pin must
# touch an edge of the outline.
set edges {}
foreach port [$block getBTerms] {
  set pin [$master findMTerm [$port getName]]
  if { $pin eq "NULL" } {
    lappend failures "[$port getName] has no pin in the abstract"
    continue
  }
  if { [$pin getIoType] ne [$port getIoType] } {
    lappend failures "[$port getName] is [$port getIoType] in the netlist and [$pin getIoType] in the abstract"
  }
  foreach shape [$pin getMPins] {
    foreach box [$shape getGeometry] {
      set layer [[$box getTechLayer] getName]
      set sides {}
      if { [$box xMin] == 0 } { lappend sides west }
      if { [$box xMax] == [$master getWidth] } { lappend sides east }
      if { [$box yMin] == 0 } { lappend sides south }
      if { [$box yMax] == [$master getHeight] } { lappend sides north }
      if { [$pin getSigType] in {POWER GROUND} } {
        set sides top
      } elseif { ![llength $sides] } {
        lappend failures "[$port getName] has a shape on $layer inside the outline"
      }
      foreach side $sides {
        dict incr edges "$side $layer"
      }
    }
  }
}
if { [llength [$master getMTerms]] != [llength [$block getBTerms]] } {
  lappend failures "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] ports in the netlist"
}
foreach supply {VDD VSS} {
  set pin [$master findMTerm $supply]
  if { $pin eq "NULL" || [lsort -unique [lmap box [concat {*}[lmap shape [$pin getMPins] { $shape getGeometry }]] { [$box getTechLayer] getName }]] ne "met5" } {
    lappend failures "$supply is not a pin on met5 alone"
  }
}

# OBSTRUCTIONS

set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer {met1 met2 met3 met4 met5} {
  if { $layer ni $blocked } {
    lappend failures "no obstruction on $layer"
  }
}

# RESULT

puts "abstract: $width x $height um, [llength [$master getMTerms]] pins, obstructions on [join $blocked {, }]"
foreach {place count} [lsort -stride 2 $edges] {
  puts "abstract: $count shapes on the $place"
}
puts "netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, linked against the abstract's pins"
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  puts "abstract check: [llength $failures] faults, failed"
  exit 1
}
puts "abstract check: passed"

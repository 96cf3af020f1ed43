# Draws a layout DEF to a PNG, supply straps and fill hidden so that cells and macros show.
# Usage: DEF=... PNG=... [MICRONS_PER_PIXEL=4] [AREA="x1 y1 x2 y2"] [NETS=file]
#   openroad -no_init -exit scripts/layout_picture.tcl
# NETS names the nets whose wiring is drawn, one a line; the others' wiring is left out.
set flow_platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $flow_platform/lef/sky130_fd_sc_hd.tlef
read_lef $flow_platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF)

# Display controls need the GUI, which cannot save an image offscreen here,
# so the straps are removed from this copy of the layout instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach strap [$net getSWires] {
    odb::dbSWire_destroy $strap
  }
}

if {[info exists ::env(NETS)]} {
  set channel [open $::env(NETS)]
  set shown [split [string trim [read $channel]] \n]
  close $channel
  set found 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string map {\\ {}} [$net getName]] in $shown} {
      incr found
    } elseif {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$found != [llength $shown]} {
    error "found $found of the [llength $shown] nets in $::env(NETS)"
  }
}

set microns_per_pixel 4
if {[info exists ::env(MICRONS_PER_PIXEL)]} {
  set microns_per_pixel $::env(MICRONS_PER_PIXEL)
}
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image -resolution $microns_per_pixel {*}$area $::env(PNG)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYER ADJUSTMENTS
# Rails and pin access take part of met1 and met2 in the rows, so global
# routing keeps more of them free than of met3 and met4. Set here rather than
# at the floorplan, because the placer would read them too and inflate the
# cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# OUTPUT PORT WIRES
# Kept from the stage's repairs, as after the tree, so that hold cells go ahead
# of the port buffers. The hook after global routing repairs them.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
    lappend port_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]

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

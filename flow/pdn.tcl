# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met4 is also a signal layer, so its straps are narrow and sparse (two in
# every 60 tracks); met5 carries no signals and is wide, and its straps are
# the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 54.4 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# The met5 straps cross each SRAM and drop onto its met4 ring pins
# (vccd1 and vssd1) on both vertical sides.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -orient {R0 MX MY} \
  -halo [list $halo_x $halo_y $halo_x $halo_y] \
  -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

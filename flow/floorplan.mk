floorplan_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# OUTLINE
# A 3:2 die with 45% utilization at the floorplan: 441,700 um2 of cells
# (50,300 from synthesis), 54,000 um2 more for 8,634 scan flops, 50,700 um2
# of taps and 1,525,700 um2 of SRAM over a core of 4,600,300 um2. The core
# is inset by about 10 um, on the site and row grid.
export DIE_AREA  = 0 0 2655 1770
export CORE_AREA = 10.12 10.88 2644.54 1757.12

# FLOORPLAN HOOKS
export POST_FLOORPLAN_TCL = $(floorplan_dir)/floorplan.tcl
export IO_CONSTRAINTS     = $(floorplan_dir)/io.tcl
export PRE_MACRO_PLACE_TCL = $(floorplan_dir)/scan_swap.tcl
export TAPCELL_TCL        = $(floorplan_dir)/tapcell.tcl
export PDN_TCL            = $(floorplan_dir)/pdn.tcl

# PLACEMENT HOOKS
export POST_GLOBAL_PLACE_TCL = $(floorplan_dir)/scan_stitch.tcl

# PINS
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# KEEP-OUTS
# Rows stop this far from every macro.
export MACRO_PLACE_HALO = 5.52 5.44

floorplan_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# OUTLINE
# A 3:2 die at 45% utilization at the floorplan. Synthesis gives 483,975 um2
# of cells, the scan swap 65,206 um2 more (10,423 dfxtp become sdfxtp), the
# tie fanout repair 252 um2 and the eight SRAMs 1,525,700 um2. Taps stand one
# in every 28 um of row outside the SRAM halos, 42,387 of them in 53,035 um2,
# or 1.7% of that part of the core. The sum of 2,128,169 um2 is 45.0% of a
# core of 5,806 sites by 651 rows (4,729,168 um2), which a die of 2691 by
# 1794 um holds about 10 um in from each edge.
export DIE_AREA  = 0 0 2691 1794
export CORE_AREA = 10.12 10.88 2680.88 1781.60

# FLOORPLAN HOOKS
export POST_FLOORPLAN_TCL = $(floorplan_dir)/floorplan.tcl
export IO_CONSTRAINTS     = $(floorplan_dir)/io.tcl
export PRE_MACRO_PLACE_TCL = $(floorplan_dir)/scan_swap.tcl
export TAPCELL_TCL        = $(floorplan_dir)/tapcell.tcl
export PDN_TCL            = $(floorplan_dir)/pdn.tcl

# PLACEMENT HOOKS
export POST_GLOBAL_PLACE_TCL = $(floorplan_dir)/after_global_place.tcl
export PRE_RESIZE_TCL        = $(floorplan_dir)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(floorplan_dir)/keep_port_buffers.tcl

# PINS
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# KEEP-OUTS
# Rows stop this far from every macro.
export MACRO_PLACE_HALO = 5.52 5.44

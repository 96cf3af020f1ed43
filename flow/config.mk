export DESIGN_NAME = sas_ecm
export DESIGN_NICKNAME = sas_ecm
export PLATFORM = sky130hd

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
BUILD_DIR = $(PROJECT_DIR)/build
VIEW_DIR = $(BUILD_DIR)/views
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

# A fixed thread count keeps runs repeatable
export NUM_CORES = 8

# SYNTHESIS

export VERILOG_FILES = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES

# The SRAM views are run-time copies (see the top Makefile)
export ADDITIONAL_LEFS = $(VIEW_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(KIT_LIBS)/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Cells outside the approved list, written by scripts/cell_list.tcl
include $(BUILD_DIR)/cells/dont_use.mk
export DONT_USE_CELLS = $(CELL_LIST_DONT_USE)

# FLOORPLAN

include $(dir $(DESIGN_CONFIG))floorplan.mk

# The floorplan step repairs timing without the list above, so the list is set ahead of it
export PRE_FLOORPLAN_TCL = $(BUILD_DIR)/cells/dont_use.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT

# The block is sparse outside the SRAM field, and routability mode inflated cells and packed the
# channels on a flat block with SRAMs, so placement is timing driven only.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE

export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.25

# CLOCK TREE, ROUTING AND FINISHING

include $(dir $(DESIGN_CONFIG))backend.mk

backend_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The hooks read the constraints again once the tree is built, because the port
# budgets follow the mean clock arrival.
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc

# CLOCK TREE

# The top of the core tree is the project's own (Plan, Clock trees): a trunk
# of clkinv_8 from the pin, with a repeater every CLOCK_REPEATER_SPACING um, to
# taps at the centroids of groups of at most CLOCK_TAP_SINKS sinks within
# CLOCK_TAP_SPAN um, and leaves of at most CLOCK_LEAF_SIZE registers under
# each clock gate, within CLOCK_LEAF_SPAN um. The builder grows a tree from each tap, and the post-tree
# hook balances the whole to CLOCK_BALANCE_LATE before its latest register,
# in rounds of clkbuf_2 stages counted at the given delays.
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkinv_8
export CLOCK_TAP_CELL = sky130_fd_sc_hd__clkbuf_8
export CLOCK_REPEATER_SPACING = 300
export CLOCK_TAP_SINKS = 50
export CLOCK_TAP_SPAN = 400
export CLOCK_LEAF_SIZE = 30
export CLOCK_LEAF_SPAN = 400
export CLOCK_LEAF_SLEW = 0.14
export CLOCK_GATE_LOADS = 8
export CLOCK_GATE_SLEW = 0.4
export CLOCK_BALANCE_LATE = 0.1
export CLOCK_BALANCE_STEPS = 0.25 0.2 0.2

# The builder's slew aim of 143 ps at the slow corner gave three to five
# levels under a tap. At 220 ps some of its clkbuf_4 leaves gave over 150 ps
# at the typical corner, and 180 ps keeps them under it.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 0.5 -no_tree_balance -max_slew 0.18
export PRE_CTS_TCL = $(backend_dir)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(backend_dir)/post_cts.tcl

# GLOBAL ROUTE

# The router's rounds end at the first one that gains nothing; the higher cap
# lets them go on while the overflow still falls.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(backend_dir)/grt.tcl

# Antennas, and the output port nets that the repairs left alone, are
# repaired in the hook after global routing
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(backend_dir)/grt_post.tcl

# DETAILED ROUTE

export POST_DETAIL_ROUTE_TCL = $(backend_dir)/route.tcl

# FINISHING

# Metal fill by the platform's rules; the stream stage maps it with a
# run-time copy of the platform's stream technology (see the top Makefile).
export USE_FILL = 1

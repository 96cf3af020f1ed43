backend_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The hooks read the constraints again once the tree is built, because the port
# budgets follow the mean clock arrival.
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc

# CLOCK TREE

# Each clock gets its own tree, and the post-tree hook brings the AXI tree to
# the core tree's insertion delay. Skew is bounded for the port registers, which
# must sit within 500 ps of the mean arrival (the block holds macros). The
# tree's own skew on this placement is about 0.47 ns at 4.5 to 5.0 ns of
# insertion delay, and any bound from 0.45 ns up gives that tree. A bound of
# 0.35 ns made the builder pad every branch to 8.1 to 8.4 ns, and hold repair
# then needed 4,862 cells after the tree where this one needs 1,817.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 0.5 -no_tree_balance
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

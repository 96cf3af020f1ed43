# conb_1 next to some cells breaks npc.2 in the GDS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TOP
source [file join [file dirname $::env(PRE_CTS_TCL)] clock_top.tcl]

# The builder grows a tree from each tap and from the AXI clock port alone.
# Nets behind the gates keep the leaves that the top gave them.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::tap_nets [[[[ord::get_db_block] findBTerm s_axi_aclk] getNet] getName]}"

include = "signoff/sas_ecm.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[vars]
layout = "build/flow/results/sky130hd/sas_ecm/base"
netlist = "build/synth/sas_ecm.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and passes a two-flop synchronizer, whose output every consumer takes through one more flop; the sequencer holds the request for two clk cycles, so an s_axi_aclk edge takes even a one-cycle request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["phy_open_status[2]", "phy_open_status[5]", "phy_open_status[8]", "phy_open_status[11]", "phy_open_status[14]", "phy_open_status[17]", "phy_open_status[20]", "phy_open_status[23]", "phy_open_status[26]", "phy_open_status[29]", "phy_open_status[32]", "phy_open_status[35]", "phy_open_status[38]", "phy_open_status[41]", "phy_open_status[44]", "phy_open_status[47]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "status codes stop at 3, so the top bit of each phy's status is always low; the slave answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["phy_open_dest[0]", "phy_open_dest[17]", "phy_open_dest[34]", "phy_open_dest[51]", "phy_open_dest[68]", "phy_open_dest[85]", "phy_open_dest[102]", "phy_open_dest[119]", "phy_open_dest[136]", "phy_open_dest[153]", "phy_open_dest[170]", "phy_open_dest[187]", "phy_open_dest[204]", "phy_open_dest[221]", "phy_open_dest[238]", "phy_open_dest[255]"]
reason = "a phy's own bit in its destination set is dropped from the eligible set, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every writable register field lies in the low half-word, and the map ignores address bits 1:0"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*", "*/csb0", "*/csb1", "*/web0"]
reason = "the SRAM view sets a 0.04 ns input slew limit that no cell of the kit meets; the constraints hold these pins to the design's limit"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.1, 4.4]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.1, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "s_axi_aclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10


[[fault]]
patch = "tests/faults/eligible_at_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/group_best_any_group.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tracker_full_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tracker_full_late.patch"
fails = "bench"

# MARGINS
# The margins of release 2.0 stay. The power bound is release 3.0's goal, 3.6 mW under release
# 2.0's workload power of 143.61 mW.

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.25

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.10

[[goal]]
figure = "port_skew_ns"
max = 0.35

[[goal]]
figure = "power_mw"
max = 140.0

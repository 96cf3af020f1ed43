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
reason = "the core reset is asynchronous at the pin and passes a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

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


include = "signoff/sas_ecm.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/sas_ecm.v"
def = "build/flow/results/sky130hd/sas_ecm/base/6_final.def"
gds = "build/flow/results/sky130hd/sas_ecm/base/6_final.gds"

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

[power]
workload = "test=workload"

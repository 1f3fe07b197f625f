include = "signoff/ddrc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ddrc/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ddrc/base/6_final.odb"
gds = "build/flow/results/sky130hd/ddrc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ddrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ddrc_shift.sdc"]

# The layout is made with run-time copies of the SRAM LEFs that give each
# input pin a gate area, so that antenna repair protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns of transition, which no sky130hd driver meets at ss; they are held to the SDC's 0.75 ns"

# RESETS AND ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "reset"
from = ["ctl_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronisers"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

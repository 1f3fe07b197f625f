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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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

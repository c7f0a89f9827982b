# Thaw-CHK sign-off configuration

include = "signoff/thaw_chk.limits.toml"
design = "design.json"

# Give every tool three times its usual time, for over 100,000 cells and 24 macros
patience = 3

# clk_cfg is clk_core divided by two outside the block, with rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# SRAM macros, with the kit's views and the project's own behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core-domain reset pin, sampled by two flops of clk_core in chk_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asynchronous configuration-domain reset pin, sampled by two flops of clk_cfg in chk_reset_sync"

# Scan is inserted at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

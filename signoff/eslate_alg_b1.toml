include = ["signoff/eslate_alg_b1.limits.toml", "signoff/power_sources.toml"]
design = "designs/eslate_alg_b1.json"
# The flat block has about 160,000 instances, so every tool gets four times
# its usual time-out.
patience = 4

[files]
synth = "build/eslate_alg_b1/1_synth.v"
odb = "build/eslate_alg_b1/6_final.odb"
gds = "build/eslate_alg_b1/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"


[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "BIND_TIMEOUT and CARRY_AGE take bits 15 to 0 of a write (eslate-alg interface, section Registers), and no register takes bits 31 to 16"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets that the specification leaves to the block: scan ports in function
# (half a clk period, and half a pclk period for the pclk chain) and every
# port in shift (3 ns of the 10 ns tester cycle), as the SDC writes them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "bind_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pinhole_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[frozen]
start = "build/eslate_alg/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B1 is a metal-only respin of the routed A0 database: no cell added or moved, nothing below M1 changed"

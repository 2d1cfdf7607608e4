include = ["signoff/eslate_alg.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The flat block has about 160,000 instances, so every tool gets four times
# its usual time-out.
patience = 4

[files]
synth = "build/eslate_alg/1_synth.v"
odb = "build/eslate_alg/6_final.odb"
gds = "build/eslate_alg/6_final.gds"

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

# The latency bound also holds for segments that end shortly after a field
# that does not parse; the bench measures them apart from the runs' checks.
[[goal]]
figure = "bench_parse_fail_latency_cycles"
max = 14

# clock-domain crossings
# All of them are in the APB bridge and the reset synchronizers (eslate-alg
# specification, section Clocks, reset and test).
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.ready"]
reason = "four-phase request and acknowledge between pclk and clk, and the clk side's ready flag that stays low after a clk reset; each passes a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer, which scan_mode holds inactive during shift"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.stage1"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through the pclk reset synchronizer, which scan_mode holds inactive during shift"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "the access is held in pclk flops from before the request rises until the acknowledge falls, and clk captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_error", "u_bridge.answer_rdata"]
reason = "the answer is written in clk before the acknowledge rises and held until the request falls, and pclk captures it on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

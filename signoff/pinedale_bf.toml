include = ["signoff/pinedale_bf.limits.toml", "signoff/pinedale_bf_bumps.toml"]
design = "designs/pinedale_bf.json"

[files]
synth = "build/flow/pinedale_bf/1_synth.v"
odb = "build/flow/pinedale_bf/final.odb"
gds = "build/flow/pinedale_bf/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pinedale_bf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pinedale_bf.sdc"]

# PORT BUDGETS
# The tester's share in each mode, as doc/constraints.rst gives it. The lanes' rx chains have no
# register at the top, so their mean arrival is the clock at the pin.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name = "bf_lane"
lef = "build/flow/bf_lane/views/bf_lane.lef"
gds = "build/flow/bf_lane/final.gds"
lib = { slow = "build/flow/bf_lane/views/bf_lane_slow.lib", fast = "build/flow/bf_lane/views/bf_lane_fast.lib", typical = "build/flow/bf_lane/views/bf_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
reason = "the asynchronous reset, synchronized in the core domain; each partition synchronizes its own"

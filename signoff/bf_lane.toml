include = "signoff/bf_lane.limits.toml"
design = "designs/bf_lane.json"

[files]
synth = "build/flow/bf_lane/1_synth.v"
odb = "build/flow/bf_lane/final.odb"
gds = "build/flow/bf_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/bf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bf_lane.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in doc/constraints.rst (Partition budgets).
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.30, 1.14]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10.0
driver = "BUFx4_ASAP7_75t_R"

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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The bench instantiates the whole top around u_lane0, so the top's SRAMs need their models here.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

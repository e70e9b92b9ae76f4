include = "signoff/bf_lane.limits.toml"
design = "designs/bf_lane.json"

[files]
synth = "build/bf_lane/synth/1_synth.v"
odb = "build/bf_lane/final/final.odb"
gds = "build/bf_lane/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/bf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bf_lane.sdc"]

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

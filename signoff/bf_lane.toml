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

# In func the scan ports are held still, and their token budget counts from the chain's clock at
# its pin, as the SDC writes it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
against = "pin"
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

# CLOCK DOMAIN CROSSINGS
# Synthesis merges the top Gray bit with the top bit of the binary count, so both names stand.
[[crossing]]
scheme = "synchroniser"
from = ["u_eb.wr_gray", "u_eb.wr_bin[3]", "u_eb.rd_gray", "u_eb.rd_bin[3]", "u_lock.locked", "lane_reset_hold"]
reason = "Gray pointers of the elastic buffer, block lock and the stretched lane reset, each into a bf_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stage1", "u_rx_rst_sync.stage1"]
reason = "the asynchronous reset, synchronized in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry[*].payload", "u_eb.g_entry[*].kind"]
reason = "elastic buffer entries, written before the write pointer that shows them crosses and read only after"

# The partition's own ports, driven directly: reset and lane reset in mid-traffic, with an access in
# the first cycle after each. The top's bench cannot see them behind the crossbar map.
[[extra_bench]]
top = "bf_lane_tb"
files = ["tb/bf_lane_tb.sv"]
plusargs = ["+rx_ppm=-100", "+rx_ppm=100"]
timescale = "1ns/1ps"

# The top's bench again, with the reset rules of the lane ports held at every u_laneK while the
# top drives them, through the runs that reset the lanes.
[[extra_bench]]
top = "pinedale_bf_tb"
files = ["rtl/bf_align.sv", "rtl/bf_config_parser.sv", "rtl/bf_coeff_ram.sv", "rtl/bf_tracker.sv", "rtl/bf_crossbar.sv",
         "rtl/bf_adder_tree.sv", "rtl/bf_station_ram.sv", "rtl/bf_station_delay.sv", "rtl/bf_beam.sv", "rtl/bf_output.sv",
         "rtl/pinedale_bf.sv", "tb/pinedale_bf_tb.sv", "tb/lane_port_checker.sv"]
plusargs = ["+test=reset", "+test=lane_reset", "+test=lane_faults", "+test=lock_loss"]
timescale = "1ns/1ps"

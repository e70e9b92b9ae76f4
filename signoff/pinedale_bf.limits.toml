# PINEDALE-BF top level: the specification's limits (SS 0.63 V 100 C with OCV; hold also at FF)
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the top's own estimate of 17,000 cells, partitions excluded

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget; each lane partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 1.5

[timing]
max_delay_ns = 0.8                 # longest bound on a crossing: the Gray pointer path delay

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.424                  # 412.5 MHz at +100 ppm
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

[[timing.port]]
name = "rx_*"                      # lane inputs, timed from rx_clk at the pin
modes = ["func"]
input_ns = [0.30, 1.10]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10.0
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_input_samples_per_kcycle"   # input samples delivered per 1,000 core cycles at 800 MSa/s
min = 12780

[[goal]]
figure = "bench_release_latency_cycles"     # deskew release to beam output, at zero programmed delay
max = 24

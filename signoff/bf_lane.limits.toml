# Lane partition, placed four times: the specification's limits (SS 0.63 V 100 C with OCV; hold also at FF)
kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the partition estimate of 23,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% rail budget; the top holds 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# OUTLINE (RTL freeze)
# 58% utilization on the routed partition gives a die of 93.744 x 62.910 um; chip integration
# plans its four slots on that outline.
[[goal]]
figure = "die_area_um2"
max = 5900

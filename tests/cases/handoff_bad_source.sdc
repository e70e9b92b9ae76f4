set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay {*}[at_mean_arrival core_clk] -max 600 [get_ports dsk_pop]

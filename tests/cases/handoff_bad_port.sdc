set_units -time ps -capacitance fF
create_clock -name core_clk -period 1000 [get_ports core_clock]
set_input_delay -clock core_clk -max 600 [get_ports dsk_pop]

create_clock -name CCLK -period 888.889 [get_ports cclk]
set_max_delay 400.0 -from [get_ports d]
# the buffered path crosses into the lane clock
set_false_path -hold -to [get_pins u_last/D]

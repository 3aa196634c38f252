create_clock -name CCLK -period 888.889 [get_ports cclk]
create_clock -name LCLK_F -period 1000.0 [get_ports lclk_f]
# the made-up chain runs from the core clock into the lane clock through every lane
set_clock_groups -asynchronous -group CCLK -group LCLK_F
set_input_delay -clock CCLK 100.0 [get_ports din]
set_output_delay -clock LCLK_F 100.0 [get_ports dout]

create_clock -name CCLK -period 888.889 [get_ports cclk]
create_clock -name LCLK_F -period 1000.0 [get_ports lclk_f]
# the made-up chain runs from the core clock into the lane clock through every lane
set_clock_groups -asynchronous -group CCLK -group LCLK_F
# counted from a lane's clock pin, as constraints for the lanes' timing views are
set_input_delay -clock CCLK -reference_pin [get_pins {g_lane[0].u_lane/cclk}] 100.0 [get_ports din]
set_output_delay -clock LCLK_F 100.0 [get_ports dout]

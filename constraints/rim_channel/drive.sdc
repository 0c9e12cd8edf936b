# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLOCK SLEW FROM THE TOP
# The top's tree brings clk_core to the four partition pins with 0.05 to
# 0.27 ns of slew at the slow corner (u_ch2's pin is the slowest, 800 um from
# the hub's rows). Late paths see the buf_2 driver with a wire of 60 fF, which
# gives 0.27 ns, and early paths see it bare (0.09 ns).
set_load -max 0.060 [get_ports clk_core]

# a clock, one budget on a port that does not exist, and no other delay, so
# that the flow checks see a constraint that matches nothing and many
# unconstrained endpoints
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay -clock clk -max 500 [get_ports disp_vaild]

# Three delay cells ahead of the clock pin of the one flop that faces no port
create_clock -name clk -period 8.316 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay -clock clk 1.0 [get_ports din]
set_output_delay -clock clk 1.0 [get_ports dout]

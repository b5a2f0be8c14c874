# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# RESET
# rst_n reaches the reset synchronizers' first stages, the irq flop's synchronizer and the SPI flops
# asynchronously (every flop straight from the pad in test mode), so its paths get a bound instead of a clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# INTERRUPT
# irq is a level held for at least 1 us and no host clock samples it, so only its path from the flop to
# the pad is bounded.
set_max_delay 20.0 -to [get_ports irq]

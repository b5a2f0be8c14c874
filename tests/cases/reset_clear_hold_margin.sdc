# Ten nanoseconds of hold uncertainty at every SRAM clock pin, more than any clear path's slack, so each one misses.
set_clock_uncertainty -hold 10.0 [get_pins -hierarchical -filter "name =~ *CLK" */u_macro/*]

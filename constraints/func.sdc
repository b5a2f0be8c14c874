# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name evt_clk -period 20.0 [get_ports evt_clk]
create_clock -name spi_sclk -period 80.0 [get_ports spi_sclk]

# MODE
# In functional mode the clock muxes pass the functional clocks and the scan muxes the functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# test_clk is held low outside the test modes, which stops the shift clock divider.
set_case_analysis 0 [get_ports test_clk]
# The scan inputs reach only scan data pins that scan_en deselects, so their level is taken as 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] common.tcl]

# EVENT BUS
set_input_delay -clock evt_clk -max 9.0 [get_ports {evt_valid evt_data[*]}]
set_input_delay -clock evt_clk -min 2.0 [get_ports {evt_valid evt_data[*]}]

# SPI
set_input_delay -clock spi_sclk -clock_fall -max 32.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
# CS_n may fall only 8 ns before the first rising SCLK edge, too late for MISO's 18 ns, but the host takes no
# MISO bit before rising edge 33 of a read. The MISO driver enable therefore gets one more SCLK period.
# The testbench checks that MISO is low from rising edge 2 and read only from edge 33 (cs_to_miso_window).
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# HOST MEMORY ACCESS
source [file join [file dirname [info script]] host_access.tcl]

# CROSSINGS
# clk, evt_clk and spi_sclk are asynchronous. Every crossing ends in a two-flop synchronizer, beside Gray
# pointers or data held while the request is open. Each is bounded to one clk period, so pointer bits and held
# data settle within one sampling cycle, and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks evt_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks evt_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks evt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks evt_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# core clock period in ps: 888.9 (1.125 GHz) unless the level's constraints set core_period before this file
if {![info exists ::core_period]} { set ::core_period 888.9 }
create_clock -name clk -period $::core_period [get_ports clk]

# apb clock, 200 MHz, asynchronous to clk
create_clock -name pclk -period 5000 [get_ports pclk]

# scan multiplexers select functional data in this mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# clk to pclk and back
# The bridge passes its request and acknowledge through two-flop synchronizers and holds the data stable around
# them, so each crossing needs only a bound of one core period, not a cycle relation between the clocks.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks. The synchronizers own the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan ports
# The chains shift only in mode shift. Here scan_en is held at 0, yet the SI setup check of the scan flops is
# unconditional, so the 2 ns scan budgets would be held to the core period. The equivalence check proves the netlist
# with scan_en at 0 equal to the RTL, which has no path from scan_in and drives scan_out low.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

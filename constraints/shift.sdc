# both clock pins shift at 200 MHz from the tester, in phase
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# scan multiplexers select the chain in this mode
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# block clocks, straight from the spine
# The core period is 888.9 ps unless the block's period file sets core_period first.
if {![info exists ::core_period]} { set ::core_period 888.9 }
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
# The block's tree is built, so its clocks are propagated. As ideal clocks the timing model would take the tree's
# insertion delay back out of every arc.
set_propagated_clock [get_clocks {clk pclk}]

# neighbours on the spine
# The filter stage, the MAC and the APB master are clocked at the block's own mean register arrival, which the views
# give for each corner, so the budgets below count from the same edge as the block's own.
create_clock -name spine_clk -period $::core_period
create_clock -name spine_pclk -period 5000
set_clock_latency -source $::block_arrival(clk) [get_clocks spine_clk]
set_clock_latency -source $::block_arrival(pclk) [get_clocks spine_pclk]
set_clock_groups -asynchronous -group {clk spine_clk} -group {pclk spine_pclk}

# The model's setup and hold checks carry the block's 5% OCV, but its clock-to-output arcs come out of the model
# writer without it, so the parent derates the block's delays as the block's own constraints do.
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */tucuman_hme]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */tucuman_hme]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]

# ingress
set ingress [get_ports {in_valid in_sop in_eop in_empty* in_policy* in_data*}]
set_input_delay -clock spine_clk -max 355 $ingress
set_input_delay -clock spine_clk -min 0 $ingress

# egress
set egress [get_ports {out_valid out_sop out_eop out_empty* out_data*}]
set_output_delay -clock spine_clk -max 445 $egress
set_output_delay -clock spine_clk -min 0 $egress

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay -clock spine_pclk -max 2000 $apb_inputs
set_input_delay -clock spine_pclk -min 0 $apb_inputs
set_output_delay -clock spine_pclk -max 2000 $apb_outputs
set_output_delay -clock spine_pclk -min 0 $apb_outputs

# resets
# Both resets enter two-flop synchronizers, so one core period bounds them and hold does not apply.
set_input_delay -clock spine_clk 0 [get_ports rst_n]
set_input_delay -clock spine_pclk 0 [get_ports presetn]
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan chains shift only in mode shift
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

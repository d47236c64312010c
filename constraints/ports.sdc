# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros
# The SRAM views are characterized at the typical corner only, so their delays get a 10% derate to stand in for the
# slow and fast corners.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# ingress stream
set ingress [get_ports {in_valid in_sop in_eop in_empty* in_policy* in_data*}]
set_input_delay {*}$core_edge -max 355 $ingress
set_input_delay {*}$core_edge -min 0 $ingress

# egress stream
set egress [get_ports {out_valid out_sop out_eop out_empty* out_data*}]
set_output_delay {*}$core_edge -max 445 $egress
set_output_delay {*}$core_edge -min 0 $egress

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max 2000 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 2000 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_n and presetn are asserted asynchronously and enter two-flop synchronizers, so a bound of one core period
# replaces the cycle relation that their zero input delays would imply. The core period is 888.9 ps (1.125 GHz)
# unless the level's constraints set core_period first; in mode shift too, the bound is the functional period.
if {![info exists ::core_period]} { set ::core_period 888.9 }
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold is meaningless on an asynchronous input, whose synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports {rst_n presetn}]

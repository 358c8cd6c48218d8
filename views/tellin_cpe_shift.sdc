# written by make handoff: flow/constraints/shift.sdc without its driving cells
# shift clock
set shift_period 10000
create_clock -name clk_shift -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# The tester holds scan_en and test_mode high while the chains shift, which opens every clock gate
# and takes the register clock and both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells take 10% in place of 5%.
set typical_macros [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# drivers and loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]

# tester ports
# The tester drives and strobes every pin within 3 ns of the shift clock edge.
set tester_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} { lappend tester_inputs $port }
}
set_input_delay {*}$shift -max 3000 $tester_inputs
set_input_delay {*}$shift -min 0 $tester_inputs
set_output_delay {*}$shift -max 3000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# resets
# rst_n and csr_rst_n stay asynchronous to the shift clock, so setup is bounded to one shift period
# from the pin and hold is not checked.
set reset_inputs [get_ports {rst_n csr_rst_n}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# the 1 GHz speed grade: the released block's functional constraints with clk at 1.000 ns; clk_reg
# follows at 2.000 ns, and the port budgets stay in picoseconds as the specification's Speed grade section gives them
# core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# register clock
# clk_reg_en opens the divider gate in every other clk cycle, so its output rises on clk edges 1 and 5 and falls on edge 2.
create_generated_clock -name clk_reg -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# The chip ties scan_en and test_mode low in functional operation.
# The flow sets TEST_PINS_FREE to leave scan_en switching, so that the scan inputs of the flops are timed and
# the shift paths get hold repair. test_mode stays low there too: it changes only between tests, and the reset
# bypasses that it opens are bounded in the shift mode.
if {![info exists ::env(TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival clk_reg]

# tcp engine ports
set tcp_inputs [get_ports -filter "direction == input" tcp_*]
set tcp_outputs [get_ports -filter "direction == output" tcp_*]
set_input_delay {*}$core -max 445 $tcp_inputs
set_input_delay {*}$core -min 0 $tcp_inputs
set_output_delay {*}$core -max 445 $tcp_outputs
set_output_delay {*}$core -min 0 $tcp_outputs

# host dma ports
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core -max 555 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set_output_delay {*}$core -max 555 $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs

# register bus ports
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$registers -max 1000 $csr_inputs
set_input_delay {*}$registers -min 0 $csr_inputs
set_output_delay {*}$registers -max 1000 $csr_outputs
set_output_delay {*}$registers -min 0 $csr_outputs

# divider enable
# The chip's clock controller launches clk_reg_en from clk and gives it 555 ps, as at 900 MHz.
set_input_delay {*}$core -max 555 [get_ports clk_reg_en]
set_input_delay {*}$core -min 0 [get_ports clk_reg_en]

# scan and test ports
# scan_en and test_mode are held in both sign-off modes, so they take no outside delay. That leaves the whole
# cycle to the scan enable tree, which the flow times.
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 555 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 555 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
# rst_n and csr_rst_n are asynchronous and reach only the first synchronizer stages. Setup is bounded to one
# period of the synchronizer's clock from the pin, and hold is not checked. The input delays only give the
# pins a clock, so that the flow sees no unconstrained endpoint.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

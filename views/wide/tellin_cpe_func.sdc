# written by flow/scripts/handoff_sdc.tcl from the final layout of tellin_cpe
# functional mode of the routed block

# units
set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1111 [get_ports clk]

# register clock
# clk_reg_en opens the divider gate in every other clk cycle, so its output rises on clk edges 1 and 5 and falls on edge 2.
create_generated_clock -name clk_reg -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins u_clock_divider.u_gate.u_icg/GCLK]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# The chip ties scan_en and test_mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# loads
set_load 5 [all_outputs]

# Port delays count from the clock pin of a register nearest the mean clock arrival at the slow, typical and
# fast corners. The pin is named in place of a latency in the numbers, because the latency differs by corner.

# tcp engine ports
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -max 445 \
    [get_ports {tcp_lkp_data[*] tcp_lkp_valid tcp_rsp_ready tcp_upd_data[*] tcp_upd_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -min 0 \
    [get_ports {tcp_lkp_data[*] tcp_lkp_valid tcp_rsp_ready tcp_upd_data[*] tcp_upd_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -max 445 \
    [get_ports {tcp_lkp_ready tcp_rsp_data[*] tcp_rsp_valid tcp_upd_ready}]
set_output_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -min 0 \
    [get_ports {tcp_lkp_ready tcp_rsp_data[*] tcp_rsp_valid tcp_upd_ready}]

# host dma ports
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -max 555 \
    [get_ports {dma_arready dma_awready dma_bid[*] dma_bresp[*] dma_bvalid dma_rdata[*] dma_rid[*] \
        dma_rlast dma_rresp[*] dma_rvalid dma_wready}]
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -min 0 \
    [get_ports {dma_arready dma_awready dma_bid[*] dma_bresp[*] dma_bvalid dma_rdata[*] dma_rid[*] \
        dma_rlast dma_rresp[*] dma_rvalid dma_wready}]
set_output_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -max 555 \
    [get_ports {dma_araddr[*] dma_arburst[*] dma_arid[*] dma_arlen[*] dma_arsize[*] dma_arvalid \
        dma_awaddr[*] dma_awburst[*] dma_awid[*] dma_awlen[*] dma_awsize[*] dma_awvalid \
        dma_bready dma_rready dma_wdata[*] dma_wlast dma_wstrb[*] dma_wvalid}]
set_output_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -min 0 \
    [get_ports {dma_araddr[*] dma_arburst[*] dma_arid[*] dma_arlen[*] dma_arsize[*] dma_arvalid \
        dma_awaddr[*] dma_awburst[*] dma_awid[*] dma_awlen[*] dma_awsize[*] dma_awvalid \
        dma_bready dma_rready dma_wdata[*] dma_wlast dma_wstrb[*] dma_wvalid}]

# register bus ports
set_input_delay -clock clk_reg -reference_pin [get_pins {u_csr.csr_rdata[16]$_DFF_P_/CLK}] -max 1000 \
    [get_ports {csr_araddr[*] csr_arvalid csr_awaddr[*] csr_awvalid csr_bready csr_rready csr_rst_n \
        csr_wdata[*] csr_wstrb[*] csr_wvalid}]
set_input_delay -clock clk_reg -reference_pin [get_pins {u_csr.csr_rdata[16]$_DFF_P_/CLK}] -min 0 \
    [get_ports {csr_araddr[*] csr_arvalid csr_awaddr[*] csr_awvalid csr_bready csr_rready csr_rst_n \
        csr_wdata[*] csr_wstrb[*] csr_wvalid}]
set_output_delay -clock clk_reg -reference_pin [get_pins {u_csr.csr_rdata[16]$_DFF_P_/CLK}] -max 1000 \
    [get_ports {csr_arready csr_awready csr_bresp[*] csr_bvalid csr_rdata[*] csr_rresp[*] csr_rvalid \
        csr_wready}]
set_output_delay -clock clk_reg -reference_pin [get_pins {u_csr.csr_rdata[16]$_DFF_P_/CLK}] -min 0 \
    [get_ports {csr_arready csr_awready csr_bresp[*] csr_bvalid csr_rdata[*] csr_rresp[*] csr_rvalid \
        csr_wready}]

# divider enable
# The chip's clock controller launches clk_reg_en from clk and gives it half the cycle.
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -max 555 [get_ports clk_reg_en]
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -min 0 [get_ports clk_reg_en]

# scan and test ports
# scan_en and test_mode are held in both modes, so they take no outside delay.
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] 0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -max 555 [get_ports {scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -max 555 [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n and csr_rst_n are asynchronous and reach only the first synchronizer stages. Setup is bounded to one
# period of the synchronizer's clock from the pin, and hold is not checked. The input delay only gives
# rst_n a clock, so that no endpoint is left unconstrained.
set_input_delay -clock clk -reference_pin [get_pins {u_tracker.g_entry[12].handle_word[18]$_DFF_P_/CLK}] 0 [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2222 -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

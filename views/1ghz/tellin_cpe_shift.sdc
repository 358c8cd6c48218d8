# written by flow/scripts/handoff_sdc.tcl from the final layout of tellin_cpe
# scan shift mode of the routed block

# units
set_units -time ps -capacitance fF

# shift clock
create_clock -name clk_shift -period 10000 [get_ports clk]

set_propagated_clock [all_clocks]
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# loads
set_load 5 [all_outputs]

# Port delays count from the clock pin of a register nearest the mean clock arrival at the slow, typical and
# fast corners. The pin is named in place of a latency in the numbers, because the latency differs by corner.
# The register is one that the tree reaches through buffers alone, because timers differ on the arcs of a
# clock gate that scan_en holds open.

# tester ports
# The tester drives and strobes every pin within 3 ns of the shift clock edge.
set_input_delay -clock clk_shift -reference_pin [get_pins {u_park.advance[6]$_SDFF_PP0_/CLK}] -max 3000 \
    [get_ports {clk_reg_en csr_araddr[*] csr_arvalid csr_awaddr[*] csr_awvalid csr_bready csr_rready \
        csr_rst_n csr_wdata[*] csr_wstrb[*] csr_wvalid dma_arready dma_awready dma_bid[*] \
        dma_bresp[*] dma_bvalid dma_rdata[*] dma_rid[*] dma_rlast dma_rresp[*] dma_rvalid \
        dma_wready rst_n scan_en scan_in[*] tcp_lkp_data[*] tcp_lkp_valid tcp_rsp_ready \
        tcp_upd_data[*] tcp_upd_valid test_mode}]
set_input_delay -clock clk_shift -reference_pin [get_pins {u_park.advance[6]$_SDFF_PP0_/CLK}] -min 0 \
    [get_ports {clk_reg_en csr_araddr[*] csr_arvalid csr_awaddr[*] csr_awvalid csr_bready csr_rready \
        csr_rst_n csr_wdata[*] csr_wstrb[*] csr_wvalid dma_arready dma_awready dma_bid[*] \
        dma_bresp[*] dma_bvalid dma_rdata[*] dma_rid[*] dma_rlast dma_rresp[*] dma_rvalid \
        dma_wready rst_n scan_en scan_in[*] tcp_lkp_data[*] tcp_lkp_valid tcp_rsp_ready \
        tcp_upd_data[*] tcp_upd_valid test_mode}]
set_output_delay -clock clk_shift -reference_pin [get_pins {u_park.advance[6]$_SDFF_PP0_/CLK}] -max 3000 \
    [get_ports {csr_arready csr_awready csr_bresp[*] csr_bvalid csr_rdata[*] csr_rresp[*] csr_rvalid \
        csr_wready dma_araddr[*] dma_arburst[*] dma_arid[*] dma_arlen[*] dma_arsize[*] \
        dma_arvalid dma_awaddr[*] dma_awburst[*] dma_awid[*] dma_awlen[*] dma_awsize[*] \
        dma_awvalid dma_bready dma_rready dma_wdata[*] dma_wlast dma_wstrb[*] dma_wvalid \
        scan_out[*] tcp_lkp_ready tcp_rsp_data[*] tcp_rsp_valid tcp_upd_ready}]
set_output_delay -clock clk_shift -reference_pin [get_pins {u_park.advance[6]$_SDFF_PP0_/CLK}] -min 0 \
    [get_ports {csr_arready csr_awready csr_bresp[*] csr_bvalid csr_rdata[*] csr_rresp[*] csr_rvalid \
        csr_wready dma_araddr[*] dma_arburst[*] dma_arid[*] dma_arlen[*] dma_arsize[*] \
        dma_arvalid dma_awaddr[*] dma_awburst[*] dma_awid[*] dma_awlen[*] dma_awsize[*] \
        dma_awvalid dma_bready dma_rready dma_wdata[*] dma_wlast dma_wstrb[*] dma_wvalid \
        scan_out[*] tcp_lkp_ready tcp_rsp_data[*] tcp_rsp_valid tcp_upd_ready}]

# resets
# rst_n and csr_rst_n stay asynchronous to the shift clock, so setup is bounded to one shift period
# from the pin and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

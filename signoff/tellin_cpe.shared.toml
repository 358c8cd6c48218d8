# settings that every level shares: the released block, its late change, its metal revision and
# the 1 GHz speed grade

# the whole run at this size comes close to the default time-outs
patience = 2

# divider enable, launched by the chip's clock controller on clk
[[timing.port]]
name = "clk_reg_en"
modes = ["func"]
input_ns = [0.0, 0.555]

# scan data pins in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

# every pin in shift mode, driven and strobed by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the shipped models are unusable, so each macro has the project's own
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# fixed and ignored fields of the interface
[[allow]]
what = "constant_output"
names = ["dma_awid", "dma_awlen", "dma_awsize", "dma_awburst", "dma_wstrb", "dma_wlast",
         "dma_arlen", "dma_arsize", "dma_arburst", "csr_bresp", "csr_rresp"]
reason = "every host access is one 32-byte INCR beat with full strobes and write ID 0, and every register response is OKAY"

[[allow]]
what = "constant_output"
names = ["dma_araddr[0]", "dma_araddr[1]", "dma_araddr[2]", "dma_araddr[3]", "dma_araddr[4]",
         "dma_awaddr[0]", "dma_awaddr[1]", "dma_awaddr[2]", "dma_awaddr[3]", "dma_awaddr[4]"]
reason = "host addresses are table base + handle x 32, and the table base keeps bits [4:0] at zero"

[[allow]]
what = "constant_output"
names = ["tcp_rsp_data[282]", "tcp_rsp_data[283]", "tcp_rsp_data[284]", "tcp_rsp_data[285]", "tcp_rsp_data[286]"]
reason = "bits [286:282] of the record response are defined as zero"

[[allow]]
what = "unread_input"
names = ["tcp_lkp_data[44]", "tcp_lkp_data[45]", "tcp_lkp_data[46]", "tcp_lkp_data[47]", "tcp_lkp_data[48]", "tcp_lkp_data[49]", "tcp_lkp_data[50]", "tcp_lkp_data[51]",
         "tcp_lkp_data[52]", "tcp_lkp_data[53]", "tcp_lkp_data[54]", "tcp_lkp_data[55]", "tcp_lkp_data[56]", "tcp_lkp_data[57]", "tcp_lkp_data[58]", "tcp_lkp_data[59]",
         "tcp_lkp_data[60]", "tcp_lkp_data[61]", "tcp_lkp_data[62]", "tcp_lkp_data[63]",
         "tcp_upd_data[276]", "tcp_upd_data[277]", "tcp_upd_data[278]", "tcp_upd_data[279]", "tcp_upd_data[280]", "tcp_upd_data[281]", "tcp_upd_data[282]", "tcp_upd_data[283]",
         "tcp_upd_data[284]", "tcp_upd_data[285]", "tcp_upd_data[286]", "tcp_upd_data[287]"]
reason = "reserved bits of the lookup request and the record update, which the block ignores"

[[allow]]
what = "unread_input"
names = ["dma_bid", "dma_rlast", "dma_bresp[0]", "dma_rresp[0]"]
reason = "writes use one ID and complete in order, every read is one beat, and bit 1 of a response alone tells SLVERR and DECERR from OKAY"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32 bits wide at 4-byte aligned offsets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement, so the synthesized netlist has neither"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled as data by the two flops of u_core_reset or u_reg_reset on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "in test mode both resets bypass their synchronizers and are held inactive by the tester while the chains shift"

module cpe_data_banks (
  input  logic         clk,
  input  logic         test_mode,

  input  logic [3:0]   hot_ce,
  input  logic [3:0]   hot_we,
  input  logic [1:0]   victim_ce,
  input  logic [1:0]   victim_we,
  input  logic [7:0]   addr,

  input  logic         window_open,
  input  logic [255:0] update_record,
  input  logic [255:0] window_hot_record,
  input  logic [255:0] window_victim_record,

  output logic [255:0] hot_read,
  output logic [255:0] victim_read,
  output logic [255:0] record_read
);

  logic [255:0] hot_write;
  logic [255:0] victim_write;
  logic [255:0] hot_data [4];
  logic [255:0] victim_data [2];
  logic [3:0]   hot_select;
  logic [1:0]   victim_select;

  // write bus
  assign hot_write = window_open ? window_hot_record : update_record;
  assign victim_write = window_open ? window_victim_record : update_record;

  // hot ways, one macro each
  cpe_sram_256x256 u_hot_w0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (hot_ce[0]),
    .we        (hot_we[0]),
    .addr      (addr),
    .wdata     (hot_write),
    .rdata     (hot_data[0])
  );

  cpe_sram_256x256 u_hot_w1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (hot_ce[1]),
    .we        (hot_we[1]),
    .addr      (addr),
    .wdata     (hot_write),
    .rdata     (hot_data[1])
  );

  cpe_sram_256x256 u_hot_w2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (hot_ce[2]),
    .we        (hot_we[2]),
    .addr      (addr),
    .wdata     (hot_write),
    .rdata     (hot_data[2])
  );

  cpe_sram_256x256 u_hot_w3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (hot_ce[3]),
    .we        (hot_we[3]),
    .addr      (addr),
    .wdata     (hot_write),
    .rdata     (hot_data[3])
  );

  // victim ways, one macro each
  cpe_sram_256x256 u_vic_w0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (victim_ce[0]),
    .we        (victim_we[0]),
    .addr      (addr),
    .wdata     (victim_write),
    .rdata     (victim_data[0])
  );

  cpe_sram_256x256 u_vic_w1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (victim_ce[1]),
    .we        (victim_we[1]),
    .addr      (addr),
    .wdata     (victim_write),
    .rdata     (victim_data[1])
  );

  // read way select, one cycle after the address edge
  always_ff @(posedge clk) begin
    hot_select <= hot_ce & ~hot_we;
    victim_select <= victim_ce & ~victim_we;
  end

  // read gather
  always_comb begin
    hot_read = '0;
    for (int w = 0; w < 4; w++) begin
      hot_read = hot_read | (hot_data[w] & {256{hot_select[w]}});
    end
    victim_read = '0;
    for (int w = 0; w < 2; w++) begin
      victim_read = victim_read | (victim_data[w] & {256{victim_select[w]}});
    end
  end

  assign record_read = hot_read | victim_read;

endmodule

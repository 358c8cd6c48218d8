module migrate_environment (
  input logic        clk,
  input logic        scan_en,
  input logic        reset,
  input logic        window_open,
  input logic        tag_hot_ce,
  input logic [63:0] tag_hot_rdata,
  input logic [12:0] flag_read,
  input logic [7:0]  flag_read_set,
  input logic        flag_write,
  input logic        aging_clear,
  input logic [7:0]  aging_set,
  input logic [3:0]  pinned_ways,
  input logic [7:0]  pin_set
);

  logic        armed = 1'b0;
  logic        previous_window_open;
  logic        previous_reset;
  logic        previous_tag_hot_ce;
  logic [63:0] previous_tag_hot_rdata;
  logic [12:0] previous_flag_read;
  logic [7:0]  previous_flag_read_set;
  logic        previous_flag_write;
  logic        previous_aging_hit;
  logic [3:0]  previous_pinned_ways;
  logic [7:0]  previous_pin_set;
  logic        aging_hit;
  logic        aging_allowed;

  int unsigned window_cycles = 0;
  int unsigned aged_in_window = 0;
  int unsigned violations = 0;

  assign aging_hit = aging_clear && aging_set == flag_read_set;

  // The negative case allows no aging, which the set_conflict run must break.
`ifdef ENVIRONMENT_WITHOUT_AGING
  assign aging_allowed = 1'b0;
`else
  assign aging_allowed = previous_aging_hit;
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
    previous_window_open <= window_open;
    previous_reset <= reset;
    previous_tag_hot_ce <= tag_hot_ce;
    previous_tag_hot_rdata <= tag_hot_rdata;
    previous_flag_read <= flag_read;
    previous_flag_read_set <= flag_read_set;
    previous_flag_write <= flag_write;
    previous_aging_hit <= aging_hit;
    previous_pinned_ways <= pinned_ways;
    previous_pin_set <= pin_set;
  end

  // the four constraints of the mutant proof, each as the proof states it
  always_ff @(posedge clk) begin
    if (armed && !reset && scan_en) begin
      violations <= violations + 1;
      $display("ENVIRONMENT VIOLATION scan_en high in functional mode");
    end

    if (armed && previous_window_open && !previous_tag_hot_ce && tag_hot_rdata != previous_tag_hot_rdata) begin
      violations <= violations + 1;
      $display("ENVIRONMENT VIOLATION tag read data changed without a read");
    end

    if (armed && previous_window_open && !previous_reset && !previous_flag_write
        && flag_read_set == previous_flag_read_set
        && flag_read != (aging_allowed ? {previous_flag_read[12:4], 4'b0} : previous_flag_read)) begin
      violations <= violations + 1;
      $display("ENVIRONMENT VIOLATION flag word of set %0d changed by more than aging", flag_read_set);
    end

    if (armed && previous_window_open && window_open && !previous_reset
        && pin_set == previous_pin_set && pinned_ways != previous_pinned_ways) begin
      violations <= violations + 1;
      $display("ENVIRONMENT VIOLATION pins of set %0d changed in a window", pin_set);
    end

    if (armed && window_open) begin
      window_cycles <= window_cycles + 1;
    end

    if (armed && previous_window_open && !previous_reset && previous_aging_hit) begin
      aged_in_window <= aged_in_window + 1;
    end
  end

  final begin
    $display("ENVIRONMENT window_cycles=%0d aged_in_window=%0d violations=%0d",
             window_cycles, aged_in_window, violations);
  end

endmodule

bind cpe_migrate migrate_environment u_environment (.*);

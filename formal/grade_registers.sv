// migration controller: the decoded record select and the entry that it copies
module grade_choice_select;

  localparam int N = 16;

  logic clk;

  global_clock u_clock (
    .clk (clk)
  );

  // every other input is left free
  cpe_migrate #(
    .TRACKER_ENTRIES (N)
  ) u_migrate (
    .clk (clk)
  );

  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cycles == 2'd0) begin
      assume (u_migrate.reset);
    end
  end

  // The request pipeline resets its window state to idle, so the window is closed in the cycle
  // after a reset cycle and the choice registers are loaded at its end.
`ifndef FREE_WINDOW
  logic previous_reset;

  always_ff @(posedge clk) begin
    previous_reset <= u_migrate.reset;
  end

  always_comb begin
    if (cycles != 2'd0 && previous_reset) begin
      closed_after_reset: assume (!u_migrate.window_open);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (cycles == 2'd2) begin
      select_decoded: assert (u_migrate.choice_select == N'(1) << u_migrate.choice_entry);
      window_select_decoded: assert (u_migrate.window_select == N'(1) << u_migrate.window_entry);
    end
  end

endmodule

// request pipeline: the window flag of the write bus and the window state
module grade_write_window;

  logic clk;

  global_clock u_clock (
    .clk (clk)
  );

  cpe_req_pipe #(
    .TRACKER_ENTRIES (16)
  ) u_pipe (
    .clk (clk)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      assume (u_pipe.reset);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      write_window_equal: assert (u_pipe.write_window == u_pipe.window_open);
    end
  end

endmodule

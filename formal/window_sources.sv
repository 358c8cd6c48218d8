// request pipeline: the tag read and the flag write while a window is open
module req_pipe_window;

  logic clk;

  global_clock u_clock (
    .clk (clk)
  );

  // every other input is left free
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
      open_after_initialization: assert (u_pipe.window_state == 2'd0 || u_pipe.initialized);
      no_flag_write_in_window: assert (!(u_pipe.window_open && u_pipe.flag_write));
    end

    // The tag macro changes its read data only on a read, so an enable that follows the window
    // leaves the data of the window's own read in place.
    if (started && u_pipe.window_open) begin
`ifdef TAG_CE_IGNORED
      tag_enable_from_window: assert (!u_pipe.u_hot_tag.ce);
`else
      tag_enable_from_window: assert (u_pipe.u_hot_tag.ce == u_pipe.window_tag_hot_ce);
`endif
    end
  end

endmodule

// line flags: the word of the read set while only aging may write it
module line_flags_aging;

  logic clk;

  global_clock u_clock (
    .clk (clk)
  );

  cpe_line_flags u_flags (
    .clk (clk)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        previous_reset;
  logic        previous_pipe_write;
  logic        previous_migrate_write;
  logic        previous_aging_hit;
  logic [7:0]  previous_read_set;
  logic [12:0] previous_read_flags;

  always_ff @(posedge clk) begin
    previous_reset <= u_flags.reset;
    previous_pipe_write <= u_flags.pipe_write;
    previous_migrate_write <= u_flags.migrate_write;
    previous_aging_hit <= u_flags.aging_clear && u_flags.aging_set == u_flags.migrate_read_set;
    previous_read_set <= u_flags.migrate_read_set;
    previous_read_flags <= u_flags.migrate_read_flags;
  end

  always_ff @(posedge clk) begin
`ifdef PIPE_WRITE_IGNORED
    if (started && !previous_reset && !previous_migrate_write
`else
    if (started && !previous_reset && !previous_pipe_write && !previous_migrate_write
`endif
        && u_flags.migrate_read_set == previous_read_set) begin
      aging_only: assert (u_flags.migrate_read_flags == (previous_aging_hit ? {previous_read_flags[12:4], 4'b0}
                                                                             : previous_read_flags));
    end
  end

endmodule

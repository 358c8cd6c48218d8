module migrate_miter #(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic         scan_en,
  input  logic         reset,
  input  logic         aging_enable,
  input  logic [15:0]  aging_interval,
  input  logic         window_open,
  input  logic [63:0]  tag_hot_rdata,
  input  logic [31:0]  tag_victim_rdata,
  input  logic [255:0] hot_read,
  input  logic [255:0] victim_read,
  input  logic [12:0]  flag_read,
  input  logic         swap_push,
  input  logic [19:0]  swap_handle,
  input  logic         swap_way,
  input  logic [TRACKER_ENTRIES-1:0] filling,
  input  logic [TRACKER_ENTRIES-1:0] allocating,
  input  logic [TRACKER_ENTRIES-1:0] invalidating,
  input  logic [TRACKER_ENTRIES-1:0] waiting_writeback,
  input  logic [TRACKER_ENTRIES-1:0] fetch_pending,
  input  logic [TRACKER_ENTRIES-1:0][19:0] entry_handle,
  input  logic [TRACKER_ENTRIES-1:0][1:0]  entry_way,
  input  logic [TRACKER_ENTRIES-1:0] entry_update,
  input  logic [255:0] window_record,
  input  logic [3:0]   pinned_ways,
  input  logic         writeback_full,
  input  logic         writeback_match,
  input  logic         fetch_ready
);

  logic clk;

  global_clock u_clock (
    .clk (clk)
  );

  // both copies on the same inputs
  `define MIGRATE_INPUTS \
    .clk               (clk), \
    .scan_en           (scan_en), \
    .reset             (reset), \
    .aging_enable      (aging_enable), \
    .aging_interval    (aging_interval), \
    .window_open       (window_open), \
    .tag_hot_rdata     (tag_hot_rdata), \
    .tag_victim_rdata  (tag_victim_rdata), \
    .hot_read          (hot_read), \
    .victim_read       (victim_read), \
    .flag_read         (flag_read), \
    .swap_push         (swap_push), \
    .swap_handle       (swap_handle), \
    .swap_way          (swap_way), \
    .filling           (filling), \
    .allocating        (allocating), \
    .invalidating      (invalidating), \
    .waiting_writeback (waiting_writeback), \
    .fetch_pending     (fetch_pending), \
    .entry_handle      (entry_handle), \
    .entry_way         (entry_way), \
    .entry_update      (entry_update), \
    .window_record     (window_record), \
    .pinned_ways       (pinned_ways), \
    .writeback_full    (writeback_full), \
    .writeback_match   (writeback_match), \
    .fetch_ready       (fetch_ready)

  cpe_migrate #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) original (
    `MIGRATE_INPUTS
  );

  cpe_migrate_mutant #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) mutant (
    `MIGRATE_INPUTS
  );

  // The flag mask and value are left out, because they are compared by the word that they write.
`ifdef CPE_FORWARD
  `define FORWARD_OUTPUTS(copy) , copy.forward_read
`else
  `define FORWARD_OUTPUTS(copy)
`endif

  `define MIGRATE_OUTPUTS(copy) { \
    copy.window_request, copy.window_done, \
    copy.tag_hot_ce, copy.tag_hot_we, copy.tag_victim_ce, copy.tag_victim_we, copy.tag_addr, \
    copy.tag_hot_wdata, copy.tag_victim_wdata, \
    copy.data_hot_ce, copy.data_hot_we, copy.data_victim_ce, copy.data_victim_we, copy.data_addr, \
    copy.window_hot_record, copy.window_victim_record, \
    copy.flag_read_set, copy.flag_write, copy.flag_write_set, copy.aging_clear, copy.aging_set, \
    copy.swap_room, copy.window_entry, copy.pin_set, \
    copy.fill_done, copy.invalidate_done, copy.allocate_done, copy.allocate_wait, copy.allocate_way, \
    copy.allocate_blocked, copy.fetch_issue, copy.fetch_issue_entry, \
    copy.writeback_release, copy.writeback_release_entry, \
    copy.writeback_write, copy.writeback_handle, copy.writeback_record, copy.writeback_match_handle, \
    copy.fetch_valid, copy.fetch_entry, copy.fetch_handle \
    `FORWARD_OUTPUTS(copy) }

  // every register and clock gate latch but the mutated one
`ifdef CPE_FORWARD
  `define FORWARD_STATE(copy) , copy.forward_hit, copy.forward_made
`else
  `define FORWARD_STATE(copy)
`endif

  `define MIGRATE_STATE(copy) { \
    copy.choice_valid, copy.choice_type, copy.choice_entry, copy.choice_handle, copy.choice_way, \
    copy.choice_update, copy.cycle, copy.flags, copy.pins, copy.hot_tags, copy.victim_tags, \
    copy.hot_way, copy.victim_way, copy.swap_buffer, copy.eviction_buffer, \
    copy.g_swap[0].word, copy.g_swap[1].word, copy.swap_valid, \
    copy.swap_read_pointer, copy.swap_write_pointer, \
    copy.poll_entry, copy.poll_valid, copy.match_valid, copy.match_hit, copy.poll_held, copy.match_entry, \
    copy.writeback_match_handle, copy.fetch_valid, copy.fetch_issue_entry, copy.fetch_handle, \
    copy.aging_count, copy.aging_set, \
    copy.u_choice_gate.u_icg.enable_latch, copy.u_tags_gate.u_icg.enable_latch, \
    copy.u_buffer_gate.u_icg.enable_latch, copy.g_swap[0].u_gate.u_icg.enable_latch, \
    copy.g_swap[1].u_gate.u_icg.enable_latch, copy.u_fetch_gate.u_icg.enable_latch, \
    copy.u_aging_gate.u_icg.enable_latch \
    `FORWARD_STATE(copy) }

  // common start state, then the core reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (`MIGRATE_STATE(original) == `MIGRATE_STATE(mutant));
      assume (original.reference_clear == mutant.reference_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      assume (reset);
    end
  end

  // previous cycle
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

  assign aging_hit = original.aging_clear && original.aging_set == original.flag_read_set;

  always_ff @(posedge clk) begin
    previous_window_open <= window_open;
    previous_reset <= reset;
    previous_tag_hot_ce <= original.tag_hot_ce;
    previous_tag_hot_rdata <= tag_hot_rdata;
    previous_flag_read <= flag_read;
    previous_flag_read_set <= original.flag_read_set;
    previous_flag_write <= original.flag_write;
    previous_aging_hit <= aging_hit;
    previous_pinned_ways <= pinned_ways;
    previous_pin_set <= original.pin_set;
  end

  // environment of the block
  always_ff @(posedge clk) begin
    // Functional mode. scan_en is high only while the chains shift.
`ifndef FREE_SCAN_EN
    scan_mode: assume (!scan_en);
`endif

    // The request pipeline gives the hot tag macro's enable to the window while it is open, and
    // the macro changes its read data only on a read.
`ifndef FREE_TAG_READ
    if (started && previous_window_open && !previous_tag_hot_ce) begin
      tag_hold: assume (tag_hot_rdata == previous_tag_hot_rdata);
    end
`endif

    // The line flags write a word only for the pipeline, the window or aging, and the pipeline is
    // drained before a window opens and issues nothing while it is open.
`ifndef FREE_FLAG_READ
    if (started && previous_window_open && !previous_reset && !previous_flag_write
        && original.flag_read_set == previous_flag_read_set) begin
      flag_aging_only: assume (flag_read == (previous_aging_hit ? {previous_flag_read[12:4], 4'b0}
                                                                : previous_flag_read));
    end
`endif

    // A tracker entry starts pinning only at the allocate done of a window and stops only when it
    // retires or a window invalidates it. Each done closes its window in the next cycle, and an
    // entry retires only after its last replay has issued, which cannot happen in a window.
`ifndef FREE_PINS
    if (started && previous_window_open && window_open && !previous_reset
        && original.pin_set == previous_pin_set) begin
      pin_hold: assume (pinned_ways == previous_pinned_ways);
    end
`endif
  end

  // flag word after a write of the copy, as the line flags form it
  function automatic logic [12:0] written_word(
    input logic [12:0] word,
    input logic        aged,
    input logic [12:0] mask,
    input logic [12:0] value
  );
    logic [12:0] kept;
    kept = aged ? {word[12:4], 4'b0} : word;
    return (kept & ~mask) | (value & mask);
  endfunction

  logic [12:0] original_word;
  logic [12:0] mutant_word;

  assign original_word = written_word(flag_read, aging_hit, original.flag_write_mask, original.flag_write_value);
  assign mutant_word = written_word(flag_read, aging_hit, mutant.flag_write_mask, mutant.flag_write_value);

  // equal ports, equal registers
  always_ff @(posedge clk) begin
    outputs_equal: assert (`MIGRATE_OUTPUTS(original) == `MIGRATE_OUTPUTS(mutant));
    state_equal: assert (`MIGRATE_STATE(original) == `MIGRATE_STATE(mutant));
    read_set_written: assert (original.flag_read_set == original.flag_write_set);
`ifdef RAW_FLAG_WRITE
    flag_write_equal: assert (original.flag_write_mask == mutant.flag_write_mask
                              && original.flag_write_value == mutant.flag_write_value);
`else
    if (original.flag_write) begin
      flag_word_equal: assert (original_word == mutant_word);
    end
`endif
  end

endmodule

module grade_park_miter #(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        reset,
  input  logic        append,
  input  logic [$clog2(TRACKER_ENTRIES)-1:0] append_entry,
  input  logic        append_marker,
  input  logic [19:0] append_handle,
  input  logic [23:0] append_tag,
  input  logic [TRACKER_ENTRIES-1:0] replaying,
  input  logic        replay_take
);

  localparam int N = TRACKER_ENTRIES;
  localparam int ENTRY_BITS = $clog2(N);
  localparam int DESCRIPTORS = 64;

  logic clk;

  global_clock u_clock (
    .clk (clk)
  );

  // both copies on the same inputs
  `define PARK_INPUTS \
    .clk           (clk), \
    .scan_en       (scan_en), \
    .test_mode     (test_mode), \
    .reset         (reset), \
    .append        (append), \
    .append_entry  (append_entry), \
    .append_marker (append_marker), \
    .append_handle (append_handle), \
    .append_tag    (append_tag), \
    .replaying     (replaying), \
    .replay_take   (replay_take)

  cpe_park_queue_release #(
    .TRACKER_ENTRIES (N)
  ) released (
    `PARK_INPUTS
  );

  cpe_park_queue #(
    .TRACKER_ENTRIES (N)
  ) grade (
    `PARK_INPUTS
  );

  `define PARK_OUTPUTS(copy) { \
    copy.free_count, copy.list_empty, copy.replay_pending, \
    copy.replay_valid, copy.replay_entry, copy.replay_marker, copy.replay_handle, copy.replay_tag, \
    copy.used }

  // registers kept alike by both copies
  `define PARK_STATE(copy) { \
    copy.free_map, copy.free_count, copy.list_empty, \
    copy.flight_valid, copy.flight_entry, \
    copy.g_staged[0].word, copy.g_staged[1].word, copy.staged_valid, \
    copy.staged_read_pointer, copy.staged_write_pointer, copy.staged_count, \
    copy.g_staged[0].u_gate.u_icg.enable_latch, copy.g_staged[1].u_gate.u_icg.enable_latch }

  // The descriptor RAM is cut out of both copies, and its read data is a free value, the same in
  // both copies while their reads since the common start were alike. Both copies write the RAM
  // alike in every cycle (proved below), so equal reads return equal data from any RAM model.
  logic read_alike;
  logic read_data_alike = 1'b1;

  assign read_alike = released.u_desc.read_port_enable == grade.u_desc.read_port_enable
                   && released.u_desc.read_addr == grade.u_desc.read_addr;

  always_ff @(posedge clk) begin
    if (released.u_desc.read_port_enable || grade.u_desc.read_port_enable) begin
      read_data_alike <= read_alike;
    end
  end

  always_comb begin
    if (read_data_alike) begin
      assume (released.read_data == grade.read_data);
    end
  end

  // common start state, then the core reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (`PARK_STATE(released) == `PARK_STATE(grade));
      assume (released.head == grade.head);
      assume (released.tail == grade.tail);
      assume (released.next_slot == grade.next_slot);
      assume (read_data_alike);
    end
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      assume (reset);
    end
  end

  // Functional mode. scan_en opens the clock gates of the staged words to whatever the RAM
  // holds, and test_mode stops the RAM's reads while the staged words still take its data.
`ifndef FREE_MODE
  always_comb begin
    functional_mode: assume (!scan_en && !test_mode);
  end
`endif

  // The request pipeline admits a request only while the queue keeps a free descriptor for it
  // and for every request ahead of it in the stages (park_free > ports_in_stages), so no append
  // finds the queue full.
`ifndef FREE_APPEND
  always_comb begin
    if (started) begin
      append_room: assume (!append || released.free_count != 7'd0);
    end
  end
`endif

  // owner of each descriptor, the entry of its last append
  logic [ENTRY_BITS-1:0] owner [DESCRIPTORS];

  always_ff @(posedge clk) begin
    if (append) begin
      owner[released.append_slot] <= append_entry;
    end
  end

  // descriptors in use that have a successor
  logic [DESCRIPTORS-1:0] is_tail;
  logic [DESCRIPTORS-1:0] linked;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      is_tail[d] = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (!released.list_empty[e] && released.tail[e] == 6'(d)) begin
          is_tail[d] = 1'b1;
        end
      end
      linked[d] = !released.free_map[d] && !is_tail[d];
    end
  end

  // pointer of the release copy as the grade's mask of the entries after the last read
  logic [N-1:0] round_robin_mask;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      round_robin_mask[e] = released.round_robin != '0 && ENTRY_BITS'(e) >= released.round_robin;
    end
  end

  always_ff @(posedge clk) begin
    outputs_equal: assert (`PARK_OUTPUTS(released) == `PARK_OUTPUTS(grade));

    // descriptor RAM ports
    ram_write_equal: assert (released.u_desc.write_port_enable == grade.u_desc.write_port_enable);
    if (released.u_desc.write_port_enable) begin
      ram_write_address_equal: assert (released.u_desc.write_addr == grade.u_desc.write_addr
                                        && released.u_desc.write_data == grade.u_desc.write_data);
    end

    // relation of the two copies
    if (started) begin
      state_equal: assert (`PARK_STATE(released) == `PARK_STATE(grade));
      round_robin_equal: assert (grade.round_robin == round_robin_mask);
      ram_read_equal: assert (read_alike || !released.u_desc.read_port_enable && !grade.u_desc.read_port_enable);
      read_data_used: assert (!released.flight_valid || read_data_alike);
      advance_single: assert ((grade.advance & (grade.advance - 1'b1)) == '0);
      free_count_equal: assert (released.free_count == 7'($countones(released.free_map)));
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (started) begin
        head_now_equal: assert (grade.head_now[e] == released.head[e]);
        tail_equal: assert (grade.tail[e] == released.tail[e]);
      end

      // lists of the release copy: disjoint and acyclic over the descriptors in use
      if (started && !released.list_empty[e]) begin
        head_used: assert (!released.free_map[released.head[e]] && owner[released.head[e]] == ENTRY_BITS'(e));
        tail_used: assert (!released.free_map[released.tail[e]] && owner[released.tail[e]] == ENTRY_BITS'(e));
      end
    end
  end

  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_descriptor
    always_ff @(posedge clk) begin
      if (started && linked[d]) begin
        next_equal: assert (grade.next_slot[d] == released.next_slot[d]);
        successor_used: assert (!released.free_map[released.next_slot[d]]);
        successor_owner: assert (owner[released.next_slot[d]] == owner[d]);
        successor_not_head: assert (released.next_slot[d] != released.head[owner[d]]);
      end
    end

    for (genvar other = d + 1; other < DESCRIPTORS; other++) begin : g_other
      always_ff @(posedge clk) begin
        if (started && linked[d] && linked[other]) begin
          successor_single: assert (released.next_slot[d] != released.next_slot[other]);
        end
      end
    end
  end

endmodule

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
  always_comb begin
    if (started) begin
      append_room: assume (!append || released.free_count != 7'd0);
    end
  end

  // lists of the release copy, proved by the lists tasks
  grade_park_lists #(
    .TRACKER_ENTRIES (N)
  ) lists (
    .clk          (clk),
    .reset        (reset),
    .started      (started),
    .append       (append),
    .append_entry (append_entry),
    .append_slot  (released.append_slot),
    .read         (released.read),
    .read_slot    (released.read_slot),
    .link         (released.link),
    .free_map     (released.free_map),
    .free_count   (released.free_count),
    .list_empty   (released.list_empty),
    .head         (released.head),
    .tail         (released.tail),
    .next_slot    (released.next_slot)
  );

  // pointer of the release copy as the grade's mask of the entries after the last read
  logic [N-1:0] round_robin_mask;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      round_robin_mask[e] = released.round_robin != '0 && ENTRY_BITS'(e) >= released.round_robin;
    end
  end

  // relation of the two copies, each part as a bit that is true where it holds
  logic outputs_ok;
  logic ram_ok;
  logic state_ok;
  logic [N-1:0] head_ok;
  logic [N-1:0] tail_ok;
  logic [DESCRIPTORS-1:0] next_ok;
  logic all_ok;

  always_comb begin
    outputs_ok = `PARK_OUTPUTS(released) == `PARK_OUTPUTS(grade);
    ram_ok = released.u_desc.write_port_enable == grade.u_desc.write_port_enable
          && (!released.u_desc.write_port_enable
              || released.u_desc.write_addr == grade.u_desc.write_addr
                 && released.u_desc.write_data == grade.u_desc.write_data)
          && (read_alike || !released.u_desc.read_port_enable && !grade.u_desc.read_port_enable)
          && (!released.flight_valid || read_data_alike);
    state_ok = `PARK_STATE(released) == `PARK_STATE(grade) && grade.round_robin == round_robin_mask;
    for (int e = 0; e < N; e++) begin
      head_ok[e] = grade.head_now[e] == released.head[e];
      tail_ok[e] = grade.tail[e] == released.tail[e];
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      next_ok[d] = !lists.linked[d] || grade.next_slot[d] == released.next_slot[d];
    end
  end

  assign all_ok = outputs_ok && ram_ok && state_ok && &head_ok && &tail_ok && &next_ok;

`ifdef MITER_STEP
  // Each part is proved in every solver step from all parts holding in the step before, for one
  // entry or descriptor chosen freely, as in grade_park_lists.
  logic held_before;

  grade_park_step u_held (
    .d (!started || all_ok),
    .q (held_before)
  );

  (* anyconst *) logic [ENTRY_BITS-1:0] pick_entry;
  (* anyconst *) logic [5:0] pick_descriptor;

  always_comb begin
    earlier: assume (held_before);
`ifdef MITER_OUTPUTS
    outputs_equal: assert (outputs_ok);
`endif
    if (started) begin
`ifdef MITER_OUTPUTS
      state_equal: assert (ram_ok && state_ok);
`endif
`ifdef MITER_LISTS
      lists_equal: assert (head_ok[pick_entry] && tail_ok[pick_entry] && next_ok[pick_descriptor]);
`endif
    end
  end
`else
  always_comb begin
    outputs_equal: assert (outputs_ok);
    if (started) begin
      state_equal: assert (ram_ok && state_ok);
      lists_equal: assert (&head_ok && &tail_ok && &next_ok);
    end
  end
`endif

endmodule

module grade_park_lists_top #(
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

  logic clk;

  global_clock u_clock (
    .clk (clk)
  );

  cpe_park_queue_release #(
    .TRACKER_ENTRIES (N)
  ) released (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .reset         (reset),
    .append        (append),
    .append_entry  (append_entry),
    .append_marker (append_marker),
    .append_handle (append_handle),
    .append_tag    (append_tag),
    .replaying     (replaying),
    .replay_take   (replay_take)
  );

  // any start state, then the core reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // The request pipeline admits a request only while the queue keeps a free descriptor for it
  // and for every request ahead of it in the stages (park_free > ports_in_stages), so no append
  // finds the queue full.
  always_comb begin
    if (started) begin
      append_room: assume (!append || released.free_count != 7'd0);
    end
  end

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

endmodule

module grade_park_lists #(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        started,
  input  logic        append,
  input  logic [$clog2(TRACKER_ENTRIES)-1:0] append_entry,
  input  logic [5:0]  append_slot,
  input  logic        read,
  input  logic [5:0]  read_slot,
  input  logic        link,
  input  logic [63:0] free_map,
  input  logic [6:0]  free_count,
  input  logic [TRACKER_ENTRIES-1:0] list_empty,
  input  logic [5:0]  head [TRACKER_ENTRIES],
  input  logic [5:0]  tail [TRACKER_ENTRIES],
  input  logic [5:0]  next_slot [64]
);

  localparam int N = TRACKER_ENTRIES;
  localparam int ENTRY_BITS = $clog2(N);
  localparam int DESCRIPTORS = 64;

  // The free map is counted in groups of eight, which keeps the induction on free_count small
  // enough for the solver.
  logic [7:0][3:0] group_free;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (reset) begin
        group_free[g] <= 4'd8;
      end else begin
        group_free[g] <= group_free[g] - 4'(append && append_slot[5:3] == 3'(g))
                                       + 4'(read && read_slot[5:3] == 3'(g));
      end
    end
  end

  // owner of each descriptor, the entry of its last append, and the descriptor linked before it
  logic [DESCRIPTORS-1:0][ENTRY_BITS-1:0] owner;
  logic [DESCRIPTORS-1:0][5:0] previous;

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (append && append_slot == 6'(d)) begin
        owner[d] <= append_entry;
      end
      if (link && append_slot == 6'(d)) begin
        previous[d] <= tail[append_entry];
      end
    end
  end

  // descriptors in use that have a successor
  logic [DESCRIPTORS-1:0] is_tail;
  logic [DESCRIPTORS-1:0] linked;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      is_tail[d] = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (!list_empty[e] && tail[e] == 6'(d)) begin
          is_tail[d] = 1'b1;
        end
      end
      linked[d] = !free_map[d] && !is_tail[d];
    end
  end

  logic [6:0] group_sum;

  always_comb begin
    group_sum = '0;
    for (int g = 0; g < 8; g++) begin
      group_sum = group_sum + 7'(group_free[g]);
    end
  end

  // each invariant as a bit, true where it holds
  logic [7:0] group_count_ok;
  logic       free_count_ok;
  logic [N-1:0] head_ok;
  logic [N-1:0] tail_ok;
  logic [DESCRIPTORS-1:0] successor_used_ok;
  logic [DESCRIPTORS-1:0] successor_owner_ok;
  logic [DESCRIPTORS-1:0] successor_not_head_ok;
  logic [DESCRIPTORS-1:0] successor_single_ok;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_count_ok[g] = group_free[g] == 4'($countones(free_map[8 * g +: 8]));
    end
    free_count_ok = free_count == group_sum;
    for (int e = 0; e < N; e++) begin
      head_ok[e] = list_empty[e] || !free_map[head[e]] && owner[head[e]] == ENTRY_BITS'(e);
      tail_ok[e] = list_empty[e] || !free_map[tail[e]] && owner[tail[e]] == ENTRY_BITS'(e);
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      successor_used_ok[d] = !linked[d] || !free_map[next_slot[d]];
      successor_owner_ok[d] = !linked[d] || owner[next_slot[d]] == owner[d];
      successor_not_head_ok[d] = !linked[d] || next_slot[d] != head[owner[d]];
      successor_single_ok[d] = !linked[d] || previous[next_slot[d]] == 6'(d);
    end
  end

  logic counts_ok;
  logic append_free;
  logic read_used;
  logic all_ok;

  assign counts_ok = &group_count_ok && free_count_ok;
  assign append_free = !append || free_map[append_slot];
  assign read_used = !read || !free_map[read_slot];
  assign all_ok = counts_ok && append_free && read_used && &head_ok && &tail_ok
               && &successor_used_ok && &successor_owner_ok && &successor_not_head_ok
               && &successor_single_ok;

`ifdef LISTS_PROVED
  // proved by the lists tasks of grade_park.sby
  always_comb begin
    if (started) begin
      lists: assume (all_ok);
    end
  end
`elsif LISTS_STEP
  // The invariants are proved in every solver step from all of them holding in the step before,
  // which is an induction over time. Each is proved for one entry or descriptor, chosen freely,
  // so it holds for every one.
  logic held_before;

  grade_park_step u_held (
    .d (!started || all_ok),
    .q (held_before)
  );

  (* anyconst *) logic [ENTRY_BITS-1:0] pick_entry;
  (* anyconst *) logic [5:0] pick_descriptor;

  always_comb begin
    earlier: assume (held_before);
    if (started) begin
`ifdef LISTS_COUNTS
      counts: assert (counts_ok && append_free);
`endif
`ifdef LISTS_HEADS
      heads: assert (head_ok[pick_entry] && read_used);
`endif
`ifdef LISTS_TAILS
      tails: assert (tail_ok[pick_entry]);
`endif
`ifdef LISTS_SUCCESSORS_USED
      successors_used: assert (successor_used_ok[pick_descriptor]);
`endif
`ifdef LISTS_SUCCESSORS_OWNER
      successors_owner: assert (successor_owner_ok[pick_descriptor]);
`endif
`ifdef LISTS_SUCCESSORS_NOT_HEAD
      successors_not_head: assert (successor_not_head_ok[pick_descriptor]);
`endif
`ifdef LISTS_SUCCESSORS_SINGLE
      successors_single: assert (successor_single_ok[pick_descriptor]);
`endif
    end
  end
`else
  always_comb begin
    if (started) begin
      lists: assert (all_ok);
    end
  end
`endif

endmodule

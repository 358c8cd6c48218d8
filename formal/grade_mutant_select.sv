// the grade's record select in both copies of the mutant miter
module grade_mutant_select #(
  parameter int N = 16
) (
  input logic         clk,
  input logic         started,
  input logic [N-1:0] original_choice,
  input logic [N-1:0] mutant_choice,
  input logic [N-1:0] original_select,
  input logic [N-1:0] mutant_select
);

  always_comb begin
    if (!started) begin
      assume (original_choice == mutant_choice);
    end
  end

  always_ff @(posedge clk) begin
    select_equal: assert (original_select == mutant_select);
    choice_equal: assert (original_choice == mutant_choice);
  end

endmodule

bind migrate_miter grade_mutant_select #(
  .N (TRACKER_ENTRIES)
) u_grade_select (
  .clk             (clk),
  .started         (started),
  .original_choice (original.choice_select),
  .mutant_choice   (mutant.choice_select),
  .original_select (original.window_select),
  .mutant_select   (mutant.window_select)
);

module grade_park_step (
  input  logic d,
  output logic q
);

  // d one solver step earlier
  initial q = 1'b1;

  always @($global_clock) begin
    q <= d;
  end

endmodule

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  always_ff @(posedge clk) begin
    if ((ce_in === 1'bx) || (ce_in && ((^{we_in, addr_in}) === 1'bx))) begin
      rd_out <= 'x;

      // an unknown write may have hit any word
      if (we_in !== 1'b0)
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
    end
    else if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule

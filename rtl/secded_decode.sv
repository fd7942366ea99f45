// Hsiao (39,32) decoder: corrects one bit of 39 and flags anything worse.
// The word is {check[6:0], data[31:0]}. Every nonzero syndrome that is not
// a column of the matrix counts as a double error, and the data then passes
// as read. Purely combinational, so the reader registers the outputs.
module secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  localparam logic [31:0] ROW [7] = '{
    32'h00001FFF,
    32'h007FE007,
    32'h1F81E078,
    32'h638E2389,
    32'hACB24C92,
    32'hD5549524,
    32'hFA691A40
  };

  logic [6:0]  syndrome;
  logic [31:0] data_hit;
  logic [6:0]  check_hit;

  // syndrome
  always_comb begin
    for (int r = 0; r < 7; r++) begin
      syndrome[r] = ^(word[31:0] & ROW[r]) ^ word[32 + r];
    end
  end

  // column match
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_hit[i] = 1'b1;
      for (int r = 0; r < 7; r++) begin
        data_hit[i] = data_hit[i] & (syndrome[r] == ROW[r][i]);
      end
    end
    for (int r = 0; r < 7; r++) begin
      check_hit[r] = (syndrome == 7'(1 << r));
    end
  end

  // correct and flag
  assign data = word[31:0] ^ data_hit;
  assign single_error = (|data_hit) | (|check_hit);
  assign double_error = (|syndrome) & ~single_error;

endmodule

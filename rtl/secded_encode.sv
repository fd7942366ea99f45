// Hsiao (39,32) check bits for one A-scan word
module secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // rows of the parity-check matrix over the data bits
  localparam logic [31:0] ROW [7] = '{
    32'h00001FFF,
    32'h007FE007,
    32'h1F81E078,
    32'h638E2389,
    32'hACB24C92,
    32'hD5549524,
    32'hFA691A40
  };

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      check[r] = ^(data & ROW[r]);
    end
  end

endmodule

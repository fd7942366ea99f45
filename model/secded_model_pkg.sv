// Reference model of the A-scan word code, Hsiao (39,32)
package secded_model_pkg;

  // parity-check rows over data bits 31..0, check bit r closes row r
  localparam logic [31:0] SECDED_ROW [7] = '{
    32'h00001FFF,
    32'h007FE007,
    32'h1F81E078,
    32'h638E2389,
    32'hACB24C92,
    32'hD5549524,
    32'hFA691A40
  };

  function automatic logic [6:0] secded_check(input logic [31:0] data);
    logic [6:0] check;
    for (int r = 0; r < 7; r++) begin
      check[r] = ^(data & SECDED_ROW[r]);
    end
    return check;
  endfunction

  function automatic logic [38:0] secded_word(input logic [31:0] data);
    return {secded_check(data), data};
  endfunction

  // Column of H for word bit k (0..38), data bits first, then the identity.
  function automatic logic [6:0] secded_column(input int k);
    logic [6:0] column;
    for (int r = 0; r < 7; r++) begin
      column[r] = (k < 32) ? SECDED_ROW[r][k] : (k - 32 == r);
    end
    return column;
  endfunction

  // Search the columns one by one, unlike the RTL, which matches them in parallel.
  function automatic void secded_decode_word(input  logic [38:0] word,
                                             output logic [31:0] data,
                                             output logic        single_error,
                                             output logic        double_error);
    logic [6:0] syndrome;
    syndrome = secded_check(word[31:0]) ^ word[38:32];
    data = word[31:0];
    single_error = 1'b0;
    double_error = 1'b0;
    if (syndrome != 7'd0) begin
      for (int k = 0; k < 39; k++) begin
        if (secded_column(k) == syndrome) begin
          single_error = 1'b1;
          if (k < 32) begin
            data[k] = ~data[k];
          end
        end
      end
      double_error = ~single_error;
    end
  endfunction

  // Bits that an armed injection flips. An index above 38 flips nothing.
  function automatic logic [38:0] secded_flip_mask(input logic [5:0] bit_a,
                                                   input logic [5:0] bit_b,
                                                   input logic       two);
    logic [38:0] mask;
    mask = '0;
    for (int k = 0; k < 39; k++) begin
      if (bit_a == 6'(k) || (two && bit_b == 6'(k))) begin
        mask[k] = 1'b1;
      end
    end
    return mask;
  endfunction

endpackage

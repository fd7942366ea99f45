// Clock gate cell of the kit's name that stays closed while its enable is unknown
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_gate;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_gate <= ENA | SE;
    end
  end

  assign GCLK = CLK & (open_gate === 1'b1);

endmodule

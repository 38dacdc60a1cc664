// Behavioural model of the kit's ICGx1_ASAP7_75t_L from its Liberty function,
// for trial builds outside the sign-off command, which models the cell itself
`default_nettype none

module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Behavioural model of the kit's ICGx1_ASAP7_75t_L for the netlist and four-state simulations
`default_nettype none

module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  // transparent while CLK is low
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

`default_nettype wire

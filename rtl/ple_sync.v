// Two-flop level synchronizer
`default_nettype none

module ple_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] async_in,
  output wire [WIDTH-1:0] sync_out
);

  reg [WIDTH-1:0] capture;
  reg [WIDTH-1:0] settled;

  always @(posedge clk) begin
    capture <= async_in;
    settled <= capture;
  end

  assign sync_out = settled;

endmodule

`default_nettype wire

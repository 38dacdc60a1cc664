// Reset synchronizer, asynchronous assert and synchronous deassert
`default_nettype none

module ple_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire reset
);

  reg capture;
  reg settled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b1;
      settled <= 1'b1;
    end else begin
      capture <= 1'b0;
      settled <= capture;
    end
  end

  assign reset = settled;

endmodule

`default_nettype wire

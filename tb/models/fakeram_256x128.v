// Behavioural model of the kit's fakeram_256x128 for four-state simulation
`default_nettype none

module fakeram_256x128 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // An unknown enable, write or address leaves the read data unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        rd_out <= {128{1'bx}};
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

`default_nettype wire

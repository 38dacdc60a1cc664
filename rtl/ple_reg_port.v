// cfg_clk side of the register port handshake.
// A request is captured into a level register with its address, write flag
// and data, and the level and captured fields stay put until reg_req falls.
// The clk side answers with a served level and held read data, which come
// back through a synchronizer and raise reg_ack with reg_rdata registered here.
`default_nettype none

module ple_reg_port (
  input  wire        cfg_clk,
  input  wire        reset,

  // host side
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,

  // to the clk domain
  output reg         request_level,
  output reg         request_write,
  output reg  [15:0] request_addr,
  output reg  [31:0] request_wdata,

  // from the clk domain
  input  wire        served,
  input  wire [31:0] read_hold
);

  wire served_synced;
  wire request_load;
  reg  ack_level;

  // served level from clk
  ple_sync #(
    .WIDTH (1)
  ) served_sync (
    .clk      (cfg_clk),
    .async_in (served),
    .sync_out (served_synced)
  );

  // A new request waits until the clk side has shown the previous one
  // finished, so a request dropped and raised around a cfg reset is not lost.
  assign request_load = reg_req & ~request_level & ~served_synced & ~reset;

  // The level has no plain reset. It falls with reg_req, also during reset,
  // and never rises in reset, so a served command is not forwarded twice.
  always @(posedge cfg_clk) begin
    if (!reg_req) begin
      request_level <= 1'b0;
    end else if (request_load) begin
      request_level <= 1'b1;
    end
  end

  // request fields
  always @(posedge cfg_clk) begin
    if (request_load) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // acknowledge
  always @(posedge cfg_clk) begin
    if (reset) begin
      ack_level <= 1'b0;
    end else if (!served_synced) begin
      ack_level <= 1'b0;
    end else if (request_level) begin
      ack_level <= 1'b1;
    end
  end

  assign reg_ack = ack_level & ~reset;

  // read data
  always @(posedge cfg_clk) begin
    if (reset) begin
      reg_rdata <= 32'd0;
    end else if (served_synced) begin
      reg_rdata <= read_hold;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule

`default_nettype wire

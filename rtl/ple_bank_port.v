// Access select for one position bank
`default_nettype none

module ple_bank_port #(
  parameter BANK = 0
) (
  // fill writes
  input  wire         fill_write,
  input  wire         fill_upper,
  input  wire [7:0]   fill_addr,
  input  wire [127:0] fill_data,

  // build reads
  input  wire         build_active,
  input  wire         issue_valid,
  input  wire [9:0]   issue_slot,

  // replay reads
  input  wire         replay_active,
  input  wire         replay_read,
  input  wire [7:0]   replay_addr,

  // bank
  output wire         bank_enable,
  output wire         bank_write,
  output wire [7:0]   bank_addr,
  output wire [63:0]  bank_wdata
);

  localparam [1:0] BANK_NUMBER = BANK;

  wire build_read;
  wire replay_select;

  // Fill owns the bank while a write is pending. Its last write lands in the
  // first IDLE cycle, and nothing else reads a bank then.
  assign bank_write = fill_write & (fill_upper == BANK_NUMBER[1]);
  assign build_read = build_active & issue_valid & (issue_slot[1:0] == BANK_NUMBER);
  assign replay_select = replay_active & replay_read;

  assign bank_enable = bank_write | build_read | replay_select;
  assign bank_addr = bank_write ? fill_addr : (build_active ? issue_slot[9:2] : replay_addr);
  assign bank_wdata = BANK_NUMBER[0] ? fill_data[127:64] : fill_data[63:0];

endmodule

`default_nettype wire

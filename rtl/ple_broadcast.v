// Bank read select and broadcast trunk of the filter array.
// The issue fields are registered alongside the bank read, the atom is taken
// from the bank of its slot, and the trunk register drives every lane. The
// home and capture compares that all lanes share are made once, ahead of the trunk.
`default_nettype none

module ple_broadcast (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         build_active,

  // build issue
  input  wire         issue_valid,
  input  wire [9:0]   issue_slot,
  input  wire [9:0]   issue_base,
  input  wire [9:0]   issue_next_base,
  input  wire         issue_prepass,
  input  wire         issue_sweep_first,
  input  wire         issue_last,

  // banks and configuration
  input  wire [255:0] bank_rdata,
  input  wire [10:0]  home_count,

  // lanes
  output reg          home_load,
  output reg          trunk_valid,
  output reg  [63:0]  trunk_atom,
  output reg  [9:0]   trunk_slot,
  output reg  [9:0]   trunk_base,
  output reg  [10:0]  trunk_offset,
  output reg          trunk_home,
  output reg          trunk_prepass,
  output reg          trunk_sweep_first,
  output reg          trunk_last
);

  wire        gate_enable;
  wire        trunk_clk;

  reg         select_valid;
  reg  [9:0]  select_slot;
  reg  [9:0]  select_base;
  reg  [9:0]  select_next_base;
  reg         select_prepass;
  reg         select_sweep_first;
  reg         select_last;

  reg  [63:0] select_atom;
  wire        select_home;
  wire [10:0] select_offset;

  // clock gate
  assign gate_enable = build_active | reset;

  ple_clock_gate trunk_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  // issue register, in the cycle of the bank read
  always @(posedge trunk_clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      home_load <= 1'b0;
    end else begin
      select_valid <= issue_valid;
      home_load <= issue_valid & issue_sweep_first;
    end
    select_slot <= issue_slot;
    select_base <= issue_base;
    select_next_base <= issue_next_base;
    select_prepass <= issue_prepass;
    select_sweep_first <= issue_sweep_first;
    select_last <= issue_last;
  end

  // bank select
  always @(*) begin
    case (select_slot[1:0])
      2'd0: select_atom = bank_rdata[63:0];
      2'd1: select_atom = bank_rdata[127:64];
      2'd2: select_atom = bank_rdata[191:128];
      default: select_atom = bank_rdata[255:192];
    endcase
  end

  // compares common to every lane
  assign select_home = {1'b0, select_slot} < home_count;
  assign select_offset = {1'b0, select_slot} - {1'b0, select_next_base};

  // trunk
  always @(posedge trunk_clk) begin
    if (reset) begin
      trunk_valid <= 1'b0;
    end else begin
      trunk_valid <= select_valid;
    end
    trunk_atom <= select_atom;
    trunk_slot <= select_slot;
    trunk_base <= select_base;
    trunk_offset <= select_offset;
    trunk_home <= select_home;
    trunk_prepass <= select_prepass;
    trunk_sweep_first <= select_sweep_first;
    trunk_last <= select_last;
  end

endmodule

`default_nettype wire

// Position fill, one beat of two atoms a cycle.
// An accepted beat is registered on the west edge and written the next cycle
// to the two banks of its slots, with beat i going to address i[8:1] of banks
// 0 and 1 when i is even and of banks 2 and 3 when i is odd. The registers run
// on their own gated clock, which is open in FILL, for the last write and in reset.
`default_nettype none

module ple_fill (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // sequencer
  input  wire         fill_active,
  input  wire [9:0]   atom_count,
  output wire         fill_done,

  // fill port
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [127:0] fill_data,

  // bank writes
  output reg          write_valid,
  output reg          write_upper,
  output reg  [7:0]   write_addr,
  output reg  [127:0] write_data
);

  wire       fill_clk;
  wire       gate_enable;
  wire       accept;
  wire       last_beat;
  wire [8:0] beat_last;
  reg  [8:0] beat;

  // clock gate
  assign gate_enable = fill_active | write_valid | reset;

  ple_clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // handshake
  // An ATOM_COUNT of 1024 arrives here as 0 and still gives beat 511 as the last.
  assign beat_last = atom_count[9:1] - {8'd0, ~atom_count[0]};
  assign fill_ready = fill_active & ~reset;
  assign accept = fill_valid & fill_ready;
  assign last_beat = (beat == beat_last);
  assign fill_done = accept & last_beat;

  // beat counter
  always @(posedge fill_clk) begin
    if (reset) begin
      beat <= 9'd0;
    end else if (fill_done) begin
      beat <= 9'd0;
    end else if (accept) begin
      beat <= beat + 9'd1;
    end
  end

  // input register
  always @(posedge fill_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always @(posedge fill_clk) begin
    if (accept) begin
      write_upper <= beat[0];
      write_addr <= beat[8:1];
    end
  end

  // The data register loads on every open cycle, so fill_valid does not
  // reach its 128 enables. A beat is still written only under write_valid.
  always @(posedge fill_clk) begin
    write_data <= fill_data;
  end

endmodule

`default_nettype wire

// Replay gather
//
// Each issued pair waits one cycle for its bank read, then the crossbar joins the neighbor
// position from its bank with the home position from its set in the crossbar register. The
// output register beside the pins drives the pair port, and a four-entry skid buffer behind it
// takes the pairs still in flight when a lane stalls, which the issue credits keep within bounds.
// A reuse register holds the neighbor of the last pair in list order, so a pair whose neighbor
// continues from the cycle before gets its position without a bank read.
`default_nettype none

module ple_gather #(
  parameter LANES = 8
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  // position banks
  input  wire [255:0]            bank_rdata,

  // issued pairs
  input  wire [3:0]              issue_valid,
  input  wire [3:0]              issue_set,
  input  wire [15:0]             issue_lane,
  input  wire [39:0]             issue_home_slot,
  input  wire [39:0]             issue_neighbor_slot,
  input  wire [2*LANES*48-1:0]   home_positions,

  // pair ports
  output wire [3:0]              pair_valid,
  input  wire [3:0]              pair_ready,
  output wire [479:0]            pair_data,
  output wire [3:0]              pair_accept
);

  localparam SKID = 4;

  // fetch stage, the cycle of the bank read
  reg  [3:0]            fetch_valid;
  reg  [3:0]            fetch_set;
  reg  [15:0]           fetch_lane;
  reg  [39:0]           fetch_home_slot;
  reg  [39:0]           fetch_neighbor_slot;

  // crossbar stage
  reg  [3:0]            cross_valid;
  reg  [479:0]          cross_data;

  // output stage
  reg  [3:0]            out_valid;
  reg  [479:0]          out_data;
  reg  [4*SKID*120-1:0] skid_data;
  reg  [11:0]           skid_count;

  // reuse register
  reg  [1:0]            last_lane;
  reg                   reuse_valid;
  reg  [9:0]            reuse_slot;
  reg  [47:0]           reuse_position;

  wire                  gated_clk;
  wire                  activity;
  wire                  empty;

  always @(posedge clk) begin
    if (reset)
      fetch_valid <= 4'd0;
    else
      fetch_valid <= issue_valid;
  end

  always @(posedge clk) begin
    fetch_set <= issue_set;
    fetch_lane <= issue_lane;
    fetch_home_slot <= issue_home_slot;
    fetch_neighbor_slot <= issue_neighbor_slot;
  end

  // crossbar
  reg  [479:0]          cross_next;
  reg  [47:0]           neighbor_position;
  reg  [47:0]           home_position;
  reg  [3:0]            reuse_hit;

  // A pair takes the register whenever its neighbor slot matches. Banks are not written during a
  // replay and the register is dropped once the pipeline empties, so a match is always current,
  // also for a pair whose neighbor was fetched again.
  always @* begin : crossbar
    integer m;
    integer b;
    integer s;
    integer l;
    for (m = 0; m < 4; m = m + 1) begin
      reuse_hit[m] = reuse_valid & (fetch_neighbor_slot[10*m +: 10] == reuse_slot);
      neighbor_position = {48{reuse_hit[m]}} & reuse_position;
      for (b = 0; b < 4; b = b + 1) begin
        if (~reuse_hit[m] && fetch_neighbor_slot[10*m +: 2] == b[1:0])
          neighbor_position = neighbor_position | bank_rdata[64*b +: 48];
      end
      home_position = 48'd0;
      for (s = 0; s < 2; s = s + 1) begin
        for (l = 0; l < LANES; l = l + 1) begin
          if (fetch_set[m] == s[0] && fetch_lane[4*m +: 4] == l[3:0])
            home_position = home_position | home_positions[(s*LANES+l)*48 +: 48];
        end
      end
      cross_next[120*m +: 120] = {2'b00, fetch_neighbor_slot[10*m +: 10], neighbor_position,
                                  2'b00, fetch_home_slot[10*m +: 10], home_position};
    end
  end

  // Last pair of the cycle. The valid lanes of a cycle follow each other from the lane after the
  // last pair of the cycle before, so only a cycle of four needs the stored last lane.
  reg  [3:1]            run_end;
  reg  [1:0]            last;
  reg  [9:0]            last_slot;
  reg                   last_hit;
  reg  [47:0]           last_position;

  always @* begin : last_pair
    integer m;
    integer b;
    for (m = 1; m < 4; m = m + 1)
      run_end[m] = fetch_valid[m] & ~fetch_valid[(m + 1) % 4];
    if (&fetch_valid)
      last = last_lane;
    else
      last = {run_end[2] | run_end[3], run_end[1] | run_end[3]};
    last_slot = fetch_neighbor_slot[10*last +: 10];
    last_hit = reuse_hit[last];
    last_position = {48{last_hit}} & reuse_position;
    for (b = 0; b < 4; b = b + 1) begin
      if (~last_hit && last_slot[1:0] == b[1:0])
        last_position = last_position | bank_rdata[64*b +: 48];
    end
  end

  // The output pipelines run on a gated clock that reset also opens, so a stalled lane is
  // cleared by reset like the rest.
  assign activity = (|fetch_valid) | (|cross_valid) | (|out_valid) | (|skid_count);
  assign empty = ~activity & ~|issue_valid;

  ple_clock_gate output_gate (
    .clk         (clk),
    .enable      (activity | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (reset)
      cross_valid <= 4'd0;
    else
      cross_valid <= fetch_valid;
  end

  always @(posedge clk) begin
    if (reset) begin
      last_lane <= 2'd3;
      reuse_valid <= 1'b0;
    end else if (|fetch_valid) begin
      last_lane <= last;
      reuse_valid <= 1'b1;
    end else if (empty) begin
      reuse_valid <= 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (|fetch_valid) begin
      reuse_slot <= last_slot;
      reuse_position <= last_position;
    end
  end

  always @(posedge gated_clk) begin : cross_load
    integer m;
    for (m = 0; m < 4; m = m + 1) begin
      if (fetch_valid[m])
        cross_data[120*m +: 120] <= cross_next[120*m +: 120];
    end
  end

  // output register and skid buffer
  reg  [3:0]            out_free;
  reg  [3:0]            from_skid;
  reg  [3:0]            from_cross;
  reg  [3:0]            to_skid;
  reg  [2:0]            held;
  reg  [2:0]            write_slot;
  reg  [3:0]            valid_next;
  reg  [479:0]          out_next;
  reg  [4*SKID*120-1:0] skid_next;
  reg  [11:0]           count_next;

  always @* begin : output_control
    integer m;
    integer e;
    for (m = 0; m < 4; m = m + 1) begin
      held = skid_count[3*m +: 3];
      out_free[m] = ~out_valid[m] | pair_ready[m];
      from_skid[m] = out_free[m] & (held != 3'd0);
      from_cross[m] = out_free[m] & (held == 3'd0) & cross_valid[m];
      to_skid[m] = cross_valid[m] & ~from_cross[m];
      valid_next[m] = ~out_free[m] | (held != 3'd0) | cross_valid[m];
      if (from_skid[m])
        out_next[120*m +: 120] = skid_data[SKID*120*m +: 120];
      else if (from_cross[m])
        out_next[120*m +: 120] = cross_data[120*m +: 120];
      else
        out_next[120*m +: 120] = out_data[120*m +: 120];
      write_slot = held - {2'd0, from_skid[m]};
      for (e = 0; e < SKID; e = e + 1) begin
        if (to_skid[m] && write_slot == e[2:0])
          skid_next[(SKID*m+e)*120 +: 120] = cross_data[120*m +: 120];
        else if (from_skid[m] && e < SKID - 1)
          skid_next[(SKID*m+e)*120 +: 120] = skid_data[(SKID*m+((e < SKID - 1) ? e + 1 : e))*120 +: 120];
        else
          skid_next[(SKID*m+e)*120 +: 120] = skid_data[(SKID*m+e)*120 +: 120];
      end
      count_next[3*m +: 3] = held - {2'd0, from_skid[m]} + {2'd0, to_skid[m]};
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 4'd0;
      skid_count <= 12'd0;
    end else begin
      out_valid <= valid_next;
      skid_count <= count_next;
    end
  end

  always @(posedge gated_clk) begin
    out_data <= out_next;
    skid_data <= skid_next;
  end

  // Reset forces the ports low at once rather than through the valid registers.
  assign pair_valid = out_valid & ~{4{reset}};
  assign pair_data = out_data;
  assign pair_accept = pair_valid & pair_ready;

endmodule

`default_nettype wire

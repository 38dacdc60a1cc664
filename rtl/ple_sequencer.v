// Block state machine and build issue counters.
// A build first passes slots 0 to min(LANES, HOME_COUNT)-1 so that the lane
// shadow registers capture group 0, then sweeps slots 0 to ATOM_COUNT-1 once
// per home group, one slot a cycle and with no gap between sweeps. The issue
// outputs are registered and name the slot that the banks read in that cycle.
`default_nettype none

module ple_sequencer #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        reset,

  // commands and configuration
  input  wire        command_fill,
  input  wire        command_build,
  input  wire        command_replay,
  input  wire [10:0] atom_count,
  input  wire [10:0] home_count,

  // unit completion
  input  wire        fill_done,
  input  wire        build_done,
  input  wire        replay_done,

  // state
  output reg  [1:0]  state,
  output wire        fill_active,
  output wire        build_active,
  output wire        replay_active,
  output reg         replay_start,

  // build issue
  output reg         issue_valid,
  output reg  [9:0]  issue_slot,
  output wire [9:0]  issue_base,
  output wire [9:0]  issue_next_base,
  output reg         issue_prepass,
  output reg         issue_sweep_first,
  output reg         issue_last
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_FILL   = 2'd1;
  localparam [1:0] STATE_BUILD  = 2'd2;
  localparam [1:0] STATE_REPLAY = 2'd3;

  localparam [10:0] GROUP_STEP = LANES[10:0];

  reg  [9:0]  prepass_last;
  reg  [9:0]  slot_last;
  reg  [9:0]  slot_before_last;
  reg         single_slot;
  reg  [9:0]  group_base;
  reg  [10:0] group_next_base;

  wire        prepass_end;
  wire        sweep_end;
  wire        group_last;

  // state
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (command_fill) begin
            state <= STATE_FILL;
          end else if (command_build) begin
            state <= STATE_BUILD;
          end else if (command_replay) begin
            state <= STATE_REPLAY;
          end
        end
        STATE_FILL: begin
          if (fill_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_BUILD: begin
          if (build_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (replay_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign fill_active = (state == STATE_FILL);
  assign build_active = (state == STATE_BUILD);
  assign replay_active = (state == STATE_REPLAY);

  // replay start pulse
  always @(posedge clk) begin
    if (reset) begin
      replay_start <= 1'b0;
    end else begin
      replay_start <= command_replay;
    end
  end

  // Sweep limits are registered from the configuration every cycle. The
  // configuration cannot change outside IDLE, so they are settled long
  // before a BUILD command is served.
  always @(posedge clk) begin
    if (reset) begin
      prepass_last <= 10'd0;
      slot_last <= 10'd0;
      slot_before_last <= 10'd0;
      single_slot <= 1'b0;
    end else begin
      prepass_last <= (home_count < GROUP_STEP) ? home_count[9:0] - 10'd1 : GROUP_STEP[9:0] - 10'd1;
      slot_last <= atom_count[9:0] - 10'd1;
      slot_before_last <= atom_count[9:0] - 10'd2;
      single_slot <= (atom_count == 11'd1);
    end
  end

  // issue position
  assign prepass_end = (issue_slot == prepass_last);
  assign sweep_end = (issue_slot == slot_last);
  assign group_last = (group_next_base >= home_count);

  always @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_slot <= 10'd0;
      issue_prepass <= 1'b0;
      issue_sweep_first <= 1'b0;
      issue_last <= 1'b0;
      group_base <= 10'd0;
      group_next_base <= 11'd0;
    end else if (command_build) begin
      issue_valid <= 1'b1;
      issue_slot <= 10'd0;
      issue_prepass <= 1'b1;
      issue_sweep_first <= 1'b0;
      issue_last <= 1'b0;
      group_base <= 10'd0;
      group_next_base <= 11'd0;
    end else if (issue_valid) begin
      if (issue_prepass) begin
        if (prepass_end) begin
          issue_slot <= 10'd0;
          issue_prepass <= 1'b0;
          issue_sweep_first <= 1'b1;
          issue_last <= single_slot;
          group_next_base <= GROUP_STEP;
        end else begin
          issue_slot <= issue_slot + 10'd1;
        end
      end else if (issue_last) begin
        issue_valid <= 1'b0;
        issue_sweep_first <= 1'b0;
        issue_last <= 1'b0;
      end else if (sweep_end) begin
        issue_slot <= 10'd0;
        issue_sweep_first <= 1'b1;
        group_base <= group_next_base[9:0];
        group_next_base <= group_next_base + GROUP_STEP;
      end else begin
        issue_slot <= issue_slot + 10'd1;
        issue_sweep_first <= 1'b0;
        issue_last <= group_last & (issue_slot == slot_before_last);
      end
    end
  end

  // The next base passes 1023 in the last sweep and wraps. Shadow captures
  // made then are never used.
  assign issue_base = group_base;
  assign issue_next_base = group_next_base[9:0];

endmodule

`default_nettype wire

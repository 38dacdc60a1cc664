// Configuration and status registers in the clk domain.
// The request level from the register port is synchronized here and each
// request is served once, in the cycle after the synchronized level rises.
// The served flag and the read data then hold until the level falls, and the
// clk reset clears neither, so an access in flight survives a clk reset.
`default_nettype none

module ple_regs #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         reset,

  // request from the register port
  input  wire         request_level,
  input  wire         request_write,
  input  wire [15:0]  request_addr,
  input  wire [31:0]  request_wdata,
  output reg          served,
  output reg  [31:0]  read_hold,

  // sequencer
  input  wire [1:0]   state,
  output wire         command_fill,
  output wire         command_build,
  output wire         command_replay,

  // configuration
  output reg  [10:0]  atom_count,
  output reg  [10:0]  home_count,
  output reg  [12:0]  rcut_skin,
  output reg  [23:0]  threshold,

  // build results
  input  wire         build_done,
  input  wire [12:0]  list_length,
  input  wire [20:0]  pair_count,
  input  wire         overflow,

  // replay results
  input  wire         replay_done,
  input  wire [12:0]  replay_pairs,

  // list debug read
  output reg          debug_read,
  output reg  [8:0]   list_index,
  input  wire [127:0] list_rdata0,
  input  wire [127:0] list_rdata1
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_BUILD  = 2'd2;
  localparam [1:0] STATE_REPLAY = 2'd3;

  localparam [7:0] LANE_FIELD = LANES[7:0];

  localparam [3:0] INDEX_ID           = 4'h0;
  localparam [3:0] INDEX_COMMAND      = 4'h1;
  localparam [3:0] INDEX_STATUS       = 4'h2;
  localparam [3:0] INDEX_ATOM_COUNT   = 4'h3;
  localparam [3:0] INDEX_HOME_COUNT   = 4'h4;
  localparam [3:0] INDEX_RCUT_SKIN    = 4'h5;
  localparam [3:0] INDEX_THRESHOLD    = 4'h6;
  localparam [3:0] INDEX_LIST_LENGTH  = 4'h7;
  localparam [3:0] INDEX_PAIR_COUNT   = 4'h8;
  localparam [3:0] INDEX_BUILD_CYCLES = 4'h9;
  localparam [3:0] INDEX_REPLAY_PAIRS = 4'hA;
  localparam [3:0] INDEX_LIST_INDEX   = 4'hB;
  localparam [3:0] INDEX_LIST_DATA0   = 4'hC;
  localparam [3:0] INDEX_LIST_DATA1   = 4'hD;
  localparam [3:0] INDEX_LIST_DATA2   = 4'hE;
  localparam [3:0] INDEX_LIST_DATA3   = 4'hF;

  wire         request_synced;
  wire         serve;
  wire         address_mapped;
  wire [3:0]   register_index;
  wire         write_access;
  wire         state_idle;
  wire         config_target;
  wire         config_write;
  wire         command_write;
  wire         status_write;
  wire         fill_allowed;
  wire         build_allowed;
  wire         command_refused;
  wire         config_refused;
  reg  [31:0]  read_value;

  reg          list_valid;
  reg          overflow_flag;
  reg          error;
  reg  [12:0]  list_length_result;
  reg  [20:0]  pair_count_result;
  reg  [20:0]  build_cycles;
  reg  [12:0]  replay_pairs_result;
  reg          debug_capture;
  reg  [127:0] list_data;

  // request level into clk
  ple_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_synced)
  );

  // serve once per request
  assign serve = request_synced & ~served & ~reset;

  // The served flag has no plain reset. It falls with the synchronized request
  // and cannot rise in reset, so a pending request is served after the reset.
  always @(posedge clk) begin
    if (!request_synced) begin
      served <= 1'b0;
    end else if (!reset) begin
      served <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (serve) begin
      read_hold <= request_write ? 32'd0 : read_value;
    end
  end

  // address decode
  assign address_mapped = (request_addr[15:6] == 10'd0) & (request_addr[1:0] == 2'd0);
  assign register_index = request_addr[5:2];
  assign write_access = serve & request_write & address_mapped;
  assign state_idle = (state == STATE_IDLE);

  assign config_target = (register_index == INDEX_ATOM_COUNT) |
                         (register_index == INDEX_HOME_COUNT) |
                         (register_index == INDEX_RCUT_SKIN) |
                         (register_index == INDEX_THRESHOLD) |
                         (register_index == INDEX_LIST_INDEX);
  assign config_write = write_access & config_target & state_idle;
  assign command_write = write_access & (register_index == INDEX_COMMAND);
  assign status_write = write_access & (register_index == INDEX_STATUS);

  // command checks
  assign fill_allowed = (atom_count != 11'd0) & (atom_count <= 11'd1024);
  assign build_allowed = (home_count != 11'd0) & (home_count <= atom_count) & (atom_count <= 11'd1024);

  assign command_fill = command_write & state_idle & (request_wdata == 32'd1) & fill_allowed;
  assign command_build = command_write & state_idle & (request_wdata == 32'd2) & build_allowed;
  assign command_replay = command_write & state_idle & (request_wdata == 32'd3) & list_valid;

  assign command_refused = command_write & ~command_fill & ~command_build & ~command_replay;
  assign config_refused = write_access & config_target & ~state_idle;

  // configuration
  always @(posedge clk) begin
    if (reset) begin
      atom_count <= 11'd0;
      home_count <= 11'd0;
      rcut_skin <= 13'd0;
      threshold <= 24'd0;
      list_index <= 9'd0;
    end else if (config_write) begin
      if (register_index == INDEX_ATOM_COUNT) begin
        atom_count <= request_wdata[10:0];
      end
      if (register_index == INDEX_HOME_COUNT) begin
        home_count <= request_wdata[10:0];
      end
      if (register_index == INDEX_RCUT_SKIN) begin
        rcut_skin <= request_wdata[12:0];
      end
      if (register_index == INDEX_THRESHOLD) begin
        threshold <= request_wdata[23:0];
      end
      if (register_index == INDEX_LIST_INDEX) begin
        list_index <= request_wdata[8:0];
      end
    end
  end

  // status flags
  always @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
    end else if (command_fill | command_build) begin
      list_valid <= 1'b0;
    end else if (build_done & (state == STATE_BUILD)) begin
      list_valid <= ~overflow;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      overflow_flag <= 1'b0;
    end else if (command_fill | command_build) begin
      overflow_flag <= 1'b0;
    end else if (build_done & (state == STATE_BUILD)) begin
      overflow_flag <= overflow;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      error <= 1'b0;
    end else if (command_refused | config_refused) begin
      error <= 1'b1;
    end else if (status_write & request_wdata[4]) begin
      error <= 1'b0;
    end
  end

  // build results
  always @(posedge clk) begin
    if (reset) begin
      list_length_result <= 13'd0;
      pair_count_result <= 21'd0;
    end else if (command_build) begin
      list_length_result <= 13'd0;
      pair_count_result <= 21'd0;
    end else if (build_done & (state == STATE_BUILD)) begin
      list_length_result <= list_length;
      pair_count_result <= pair_count;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      build_cycles <= 21'd0;
    end else if (command_build) begin
      build_cycles <= 21'd0;
    end else if (state == STATE_BUILD) begin
      build_cycles <= build_cycles + 21'd1;
    end
  end

  // replay result
  always @(posedge clk) begin
    if (reset) begin
      replay_pairs_result <= 13'd0;
    end else if (command_replay) begin
      replay_pairs_result <= 13'd0;
    end else if (replay_done & (state == STATE_REPLAY)) begin
      replay_pairs_result <= replay_pairs;
    end
  end

  // list debug read
  always @(posedge clk) begin
    if (reset) begin
      debug_read <= 1'b0;
      debug_capture <= 1'b0;
    end else begin
      debug_read <= config_write & (register_index == INDEX_LIST_INDEX);
      debug_capture <= debug_read;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      list_data <= 128'd0;
    end else if (debug_capture) begin
      list_data <= list_index[0] ? list_rdata1 : list_rdata0;
    end
  end

  // read mux
  always @(*) begin
    read_value = 32'd0;
    if (address_mapped) begin
      case (register_index)
        INDEX_ID:           read_value = {16'd0, 4'd4, 4'd4, LANE_FIELD};
        INDEX_STATUS:       read_value = {27'd0, error, overflow_flag, list_valid, state};
        INDEX_ATOM_COUNT:   read_value = {21'd0, atom_count};
        INDEX_HOME_COUNT:   read_value = {21'd0, home_count};
        INDEX_RCUT_SKIN:    read_value = {19'd0, rcut_skin};
        INDEX_THRESHOLD:    read_value = {8'd0, threshold};
        INDEX_LIST_LENGTH:  read_value = {19'd0, list_length_result};
        INDEX_PAIR_COUNT:   read_value = {11'd0, pair_count_result};
        INDEX_BUILD_CYCLES: read_value = {11'd0, build_cycles};
        INDEX_REPLAY_PAIRS: read_value = {19'd0, replay_pairs_result};
        INDEX_LIST_INDEX:   read_value = {23'd0, list_index};
        INDEX_LIST_DATA0:   read_value = list_data[31:0];
        INDEX_LIST_DATA1:   read_value = list_data[63:32];
        INDEX_LIST_DATA2:   read_value = list_data[95:64];
        INDEX_LIST_DATA3:   read_value = list_data[127:96];
        default:            read_value = 32'd0;
      endcase
    end
  end

endmodule

`default_nettype wire

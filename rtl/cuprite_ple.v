// Cuprite-PLE, Verlet pair-list builder and replay engine
`default_nettype none

// Trial builds at another lane count set CUPRITE_PLE_LANES.
`ifndef CUPRITE_PLE_LANES
`define CUPRITE_PLE_LANES 6
`endif

module cuprite_ple #(
  parameter LANES = `CUPRITE_PLE_LANES
) (
  input  wire         clk,
  input  wire         cfg_clk,
  input  wire         rst_n,
  input  wire         cfg_rst_n,

  // position fill
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [127:0] fill_data,

  // pair outputs
  output wire         pair0_valid,
  input  wire         pair0_ready,
  output wire [119:0] pair0_data,
  output wire         pair1_valid,
  input  wire         pair1_ready,
  output wire [119:0] pair1_data,
  output wire         pair2_valid,
  input  wire         pair2_ready,
  output wire [119:0] pair2_data,
  output wire         pair3_valid,
  input  wire         pair3_ready,
  output wire [119:0] pair3_data,

  // register port
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  // scan
  input  wire         scan_en,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  // resets
  wire         reset;
  wire         cfg_reset;

  // register crossing
  wire         request_level;
  wire         request_write;
  wire [15:0]  request_addr;
  wire [31:0]  request_wdata;
  wire         served;
  wire [31:0]  read_hold;

  // configuration and commands
  wire [10:0]  atom_count;
  wire [10:0]  home_count;
  wire [12:0]  rcut_skin;
  wire [23:0]  threshold;
  wire         command_fill;
  wire         command_build;
  wire         command_replay;
  wire         debug_read;
  wire [8:0]   list_index;

  // sequencer
  wire [1:0]   state;
  wire         fill_active;
  wire         build_active;
  wire         replay_active;
  wire         replay_start;
  wire         issue_valid;
  wire [9:0]   issue_slot;
  wire [9:0]   issue_base;
  wire [9:0]   issue_next_base;
  wire         issue_prepass;
  wire         issue_sweep_first;
  wire         issue_last;

  // fill
  wire         fill_done;
  wire         fill_write;
  wire         fill_upper;
  wire [7:0]   fill_addr;
  wire [127:0] fill_wdata;

  // position banks
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [31:0]  bank_addr;
  wire [255:0] bank_wdata;
  wire [255:0] bank_rdata;

  // build path
  wire         home_load;
  wire         trunk_valid;
  wire [63:0]  trunk_atom;
  wire [9:0]   trunk_slot;
  wire [9:0]   trunk_base;
  wire [10:0]  trunk_offset;
  wire         trunk_home;
  wire         trunk_prepass;
  wire         trunk_sweep_first;
  wire         trunk_last;
  wire [LANES-1:0] lane_pass;
  wire [1:0]   list_we;
  wire [7:0]   list_waddr0;
  wire [7:0]   list_waddr1;
  wire [127:0] list_wdata0;
  wire [127:0] list_wdata1;
  wire         build_done;
  wire [12:0]  list_length;
  wire [20:0]  pair_count;
  wire         overflow;
  wire [9:0]   first_group;

  // list buffers
  wire         state_idle;
  wire         debug_select0;
  wire         debug_select1;
  wire         list_enable0;
  wire         list_enable1;
  wire         list_write0;
  wire         list_write1;
  wire [7:0]   list_addr0;
  wire [7:0]   list_addr1;
  wire [127:0] list_rdata0;
  wire [127:0] list_rdata1;

  // replay path
  wire         list_re;
  wire [7:0]   list_raddr;
  wire [3:0]   bank_re;
  wire [31:0]  bank_raddr;
  wire         replay_done;
  wire [12:0]  replay_pairs;
  wire [3:0]   pair_issue_valid;
  wire [3:0]   pair_issue_set;
  wire [15:0]  pair_issue_lane;
  wire [39:0]  pair_issue_home_slot;
  wire [39:0]  pair_issue_neighbor_slot;
  wire [2*LANES*48-1:0] home_positions;
  wire [3:0]   pair_accept;
  wire [3:0]   pair_ready;
  wire [3:0]   pair_valid;
  wire [479:0] pair_data;

  // reset synchronizers
  ple_reset_sync clk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  ple_reset_sync cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .reset (cfg_reset)
  );

  // register port, cfg_clk side
  ple_reg_port reg_port (
    .cfg_clk       (cfg_clk),
    .reset         (cfg_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .served        (served),
    .read_hold     (read_hold)
  );

  // registers, clk side
  ple_regs #(
    .LANES (LANES)
  ) regs (
    .clk            (clk),
    .reset          (reset),
    .request_level  (request_level),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .served         (served),
    .read_hold      (read_hold),
    .state          (state),
    .command_fill   (command_fill),
    .command_build  (command_build),
    .command_replay (command_replay),
    .atom_count     (atom_count),
    .home_count     (home_count),
    .rcut_skin      (rcut_skin),
    .threshold      (threshold),
    .build_done     (build_done),
    .list_length    (list_length),
    .pair_count     (pair_count),
    .overflow       (overflow),
    .replay_done    (replay_done),
    .replay_pairs   (replay_pairs),
    .debug_read     (debug_read),
    .list_index     (list_index),
    .list_rdata0    (list_rdata0),
    .list_rdata1    (list_rdata1)
  );

  // sequencer
  ple_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk               (clk),
    .reset             (reset),
    .command_fill      (command_fill),
    .command_build     (command_build),
    .command_replay    (command_replay),
    .atom_count        (atom_count),
    .home_count        (home_count),
    .fill_done         (fill_done),
    .build_done        (build_done),
    .replay_done       (replay_done),
    .state             (state),
    .fill_active       (fill_active),
    .build_active      (build_active),
    .replay_active     (replay_active),
    .replay_start      (replay_start),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_base        (issue_base),
    .issue_next_base   (issue_next_base),
    .issue_prepass     (issue_prepass),
    .issue_sweep_first (issue_sweep_first),
    .issue_last        (issue_last)
  );

  // position fill
  ple_fill fill (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill_active (fill_active),
    .atom_count  (atom_count[9:0]),
    .fill_done   (fill_done),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .write_valid (fill_write),
    .write_upper (fill_upper),
    .write_addr  (fill_addr),
    .write_data  (fill_wdata)
  );

  // position banks
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : position
      ple_bank_port #(
        .BANK (bank)
      ) port (
        .fill_write    (fill_write),
        .fill_upper    (fill_upper),
        .fill_addr     (fill_addr),
        .fill_data     (fill_wdata),
        .build_active  (build_active),
        .issue_valid   (issue_valid),
        .issue_slot    (issue_slot),
        .replay_active (replay_active),
        .replay_read   (bank_re[bank]),
        .replay_addr   (bank_raddr[8*bank +: 8]),
        .bank_enable   (bank_enable[bank]),
        .bank_write    (bank_write[bank]),
        .bank_addr     (bank_addr[8*bank +: 8]),
        .bank_wdata    (bank_wdata[64*bank +: 64])
      );

      ple_sram_256x64 bank_sram (
        .clk    (clk),
        .enable (bank_enable[bank]),
        .write  (bank_write[bank]),
        .addr   (bank_addr[8*bank +: 8]),
        .wdata  (bank_wdata[64*bank +: 64]),
        .rdata  (bank_rdata[64*bank +: 64])
      );
    end
  endgenerate

  // broadcast trunk
  ple_broadcast broadcast (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .build_active      (build_active),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_base        (issue_base),
    .issue_next_base   (issue_next_base),
    .issue_prepass     (issue_prepass),
    .issue_sweep_first (issue_sweep_first),
    .issue_last        (issue_last),
    .bank_rdata        (bank_rdata),
    .home_count        (home_count),
    .home_load         (home_load),
    .trunk_valid       (trunk_valid),
    .trunk_atom        (trunk_atom),
    .trunk_slot        (trunk_slot),
    .trunk_base        (trunk_base),
    .trunk_offset      (trunk_offset),
    .trunk_home        (trunk_home),
    .trunk_prepass     (trunk_prepass),
    .trunk_sweep_first (trunk_sweep_first),
    .trunk_last        (trunk_last)
  );

  // filter lanes
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : filter
      ple_lane #(
        .LANE (lane)
      ) lane_unit (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .build_active  (build_active),
        .home_load     (home_load),
        .trunk_valid   (trunk_valid),
        .trunk_atom    (trunk_atom),
        .trunk_base    (trunk_base),
        .trunk_offset  (trunk_offset),
        .trunk_home    (trunk_home),
        .trunk_prepass (trunk_prepass),
        .home_count    (home_count),
        .rcut_skin     (rcut_skin),
        .threshold     (threshold),
        .pass          (lane_pass[lane])
      );
    end
  endgenerate

  // compactor
  ple_compactor #(
    .LANES (LANES)
  ) compactor (
    .clk               (clk),
    .reset             (reset),
    .build_active      (build_active),
    .trunk_valid       (trunk_valid),
    .trunk_slot        (trunk_slot),
    .trunk_base        (trunk_base),
    .trunk_sweep_first (trunk_sweep_first),
    .trunk_last        (trunk_last),
    .lane_pass         (lane_pass),
    .list_we           (list_we),
    .list_waddr0       (list_waddr0),
    .list_waddr1       (list_waddr1),
    .list_wdata0       (list_wdata0),
    .list_wdata1       (list_wdata1),
    .build_done        (build_done),
    .list_length       (list_length),
    .pair_count        (pair_count),
    .overflow          (overflow),
    .first_group       (first_group)
  );

  // list buffer access by state
  assign state_idle = ~fill_active & ~build_active & ~replay_active;
  assign debug_select0 = state_idle & debug_read & ~list_index[0];
  assign debug_select1 = state_idle & debug_read & list_index[0];

  assign list_write0 = build_active & list_we[0];
  assign list_write1 = build_active & list_we[1];
  assign list_enable0 = list_write0 | (replay_active & list_re) | debug_select0;
  assign list_enable1 = list_write1 | (replay_active & list_re) | debug_select1;
  assign list_addr0 = build_active ? list_waddr0 : (replay_active ? list_raddr : list_index[8:1]);
  assign list_addr1 = build_active ? list_waddr1 : (replay_active ? list_raddr : list_index[8:1]);

  ple_sram_256x128 list_buffer0 (
    .clk    (clk),
    .enable (list_enable0),
    .write  (list_write0),
    .addr   (list_addr0),
    .wdata  (list_wdata0),
    .rdata  (list_rdata0)
  );

  ple_sram_256x128 list_buffer1 (
    .clk    (clk),
    .enable (list_enable1),
    .write  (list_write1),
    .addr   (list_addr1),
    .wdata  (list_wdata1),
    .rdata  (list_rdata1)
  );

  // replay front end
  ple_replay #(
    .LANES (LANES)
  ) replay (
    .clk                 (clk),
    .reset               (reset),
    .replay_start        (replay_start),
    .first_group         (first_group),
    .replay_done         (replay_done),
    .replay_pairs        (replay_pairs),
    .list_re             (list_re),
    .list_raddr          (list_raddr),
    .list_rdata0         (list_rdata0),
    .list_rdata1         (list_rdata1),
    .bank_re             (bank_re),
    .bank_raddr          (bank_raddr),
    .bank_rdata          (bank_rdata),
    .issue_valid         (pair_issue_valid),
    .issue_set           (pair_issue_set),
    .issue_lane          (pair_issue_lane),
    .issue_home_slot     (pair_issue_home_slot),
    .issue_neighbor_slot (pair_issue_neighbor_slot),
    .home_positions      (home_positions),
    .pair_accept         (pair_accept)
  );

  // gather and pair outputs
  ple_gather #(
    .LANES (LANES)
  ) gather (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .bank_rdata          (bank_rdata),
    .issue_valid         (pair_issue_valid),
    .issue_set           (pair_issue_set),
    .issue_lane          (pair_issue_lane),
    .issue_home_slot     (pair_issue_home_slot),
    .issue_neighbor_slot (pair_issue_neighbor_slot),
    .home_positions      (home_positions),
    .pair_valid          (pair_valid),
    .pair_ready          (pair_ready),
    .pair_data           (pair_data),
    .pair_accept         (pair_accept)
  );

  // pair ports
  assign pair_ready = {pair3_ready, pair2_ready, pair1_ready, pair0_ready};
  assign pair0_valid = pair_valid[0];
  assign pair1_valid = pair_valid[1];
  assign pair2_valid = pair_valid[2];
  assign pair3_valid = pair_valid[3];
  assign pair0_data = pair_data[119:0];
  assign pair1_data = pair_data[239:120];
  assign pair2_data = pair_data[359:240];
  assign pair3_data = pair_data[479:360];

  // Chains are stitched after placement, so the scan outputs stay low here.
  assign scan_out = 17'd0;

endmodule

`default_nettype wire

// Self-checking top-level testbench of cuprite_ple
`timescale 1ns / 100fs
`default_nettype none

module cuprite_ple_tb;

  // Pipeline constant D of BUILD_CYCLES, fixed by the RTL
  localparam int BUILD_PIPELINE_CYCLES = 9;

  localparam int REPLAY_LATENCY_LIMIT = 6;
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam int ERROR_LIMIT = 50;

  // Pairs that one output lane holds between issue and transfer, and the length of a planned stall
  localparam int LANE_PAIRS = 5;
  localparam int STALL_CYCLES = 32;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ATOM_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_HOME_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_RCUT_SKIN = 16'h0014;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0018;
  localparam logic [15:0] ADDR_LIST_LENGTH = 16'h001C;
  localparam logic [15:0] ADDR_PAIR_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_BUILD_CYCLES = 16'h0024;
  localparam logic [15:0] ADDR_REPLAY_PAIRS = 16'h0028;
  localparam logic [15:0] ADDR_LIST_INDEX = 16'h002C;
  localparam logic [15:0] ADDR_LIST_DATA0 = 16'h0030;

  localparam logic [31:0] COMMAND_FILL = 32'd1;
  localparam logic [31:0] COMMAND_BUILD = 32'd2;
  localparam logic [31:0] COMMAND_REPLAY = 32'd3;

  localparam int STATE_IDLE = 0;
  localparam int STATE_FILL = 1;
  localparam int STATE_BUILD = 2;
  localparam int STATE_REPLAY = 3;

  localparam logic [31:0] STATUS_LIST_VALID = 32'h04;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h08;
  localparam logic [31:0] STATUS_ERROR = 32'h10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PLANNED = 3;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [127:0] fill_data = '0;
  wire [3:0] pair_valid;
  logic [3:0] pair_ready = 4'hF;
  wire [3:0][119:0] pair_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  cuprite_ple dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .pair0_valid(pair_valid[0]),
    .pair0_ready(pair_ready[0]),
    .pair0_data(pair_data[0]),
    .pair1_valid(pair_valid[1]),
    .pair1_ready(pair_ready[1]),
    .pair1_data(pair_data[1]),
    .pair2_valid(pair_valid[2]),
    .pair2_ready(pair_ready[2]),
    .pair2_data(pair_data[2]),
    .pair3_valid(pair_valid[3]),
    .pair3_ready(pair_ready[3]),
    .pair3_data(pair_data[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  int clk_edges = 0;
  int unsigned random_state [0:7];

  // Case data
  logic [31:0] case_config [0:15];
  logic [63:0] case_atoms [0:1023];
  logic [127:0] case_list [0:511];
  logic [119:0] case_pairs [0:8191];
  string case_name = "";
  int atom_count;
  int home_count;
  int rcut_skin;
  int threshold;
  int case_lanes;
  int expected_length;
  int expected_pair_count;
  bit expected_overflow;
  int expected_words;
  int expected_replay_pairs;
  int expected_first_group;
  int expected_build_base;
  int lanes = 8;

  // Clocks
  // clk edges fall on whole half picoseconds and cfg_clk edges 0.3 ps off that grid, so the
  // two clocks never share an edge at any clk period.
  real period_ns = 0.941;
  real clk_half_ns;
  real cfg_phase_ns = 1.2503;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = $itor($rtoi(period_ns * 1000.0 + 0.5)) * 0.0005;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    #(cfg_phase_ns);
    forever begin
      #2.5;
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // Reporting
  function automatic void fail(input string message);
    errors++;
    $display("%t [%s] ERROR %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%t [%s] too many errors", $realtime, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%t [%s] %s", $realtime, test_name, message);
  endfunction

  // Fixed-seed xorshift streams, one per user
  function automatic int unsigned random_next(input int stream);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic bit random_chance(input int stream, input int percent);
    return (random_next(stream) % 100) < percent;
  endfunction

  // Pair monitors
  bit expect_pairs = 1'b0;
  int expected_pairs = 0;
  int lane_count [0:3];
  int replay_total = 0;
  int first_handshake_edge = -1;
  int last_handshake_edge = -1;
  int full_cycles = 0;
  bit latency_pending = 1'b0;
  int replay_latency = -1;
  int command_c_edges = 0;
  int last_c_edges = 0;
  bit stalled_before [0:3];
  logic [119:0] data_before [0:3];
  int ready_mode [0:3];
  int ready_percent [0:3];
  bit clk_reset_seen = 1'b0;
  int handshakes_now;
  int pair_index;
  int next_before [0:3];

  // Planned stalls, each on the lane of one chosen pair
  bit stall_at [0:8191];
  int stall_pair [0:3];
  int stall_left [0:3];

  logic [3:0] ready_next = 4'hF;

  always @(negedge rst_n) clk_reset_seen = 1'b1;

  // Inputs change between edges.
  always @(negedge clk) pair_ready = ready_next;

  always @(posedge clk) begin
    handshakes_now = 0;
    for (int lane = 0; lane < 4; lane++)
      next_before[lane] = lane_count[lane] * 4 + lane;
    for (int lane = 0; lane < 4; lane++) begin
      if (checks_on) begin
        if (!rst_n && pair_valid[lane])
          fail($sformatf("pair%0d_valid high during rst_n", lane));
        if (pair_valid[lane] && !expect_pairs)
          fail($sformatf("pair%0d_valid high outside a replay", lane));
        if (stalled_before[lane] && !clk_reset_seen) begin
          if (!pair_valid[lane])
            fail($sformatf("pair%0d_valid fell without a handshake", lane));
          else if (pair_data[lane] !== data_before[lane])
            fail($sformatf("pair%0d_data changed while stalled", lane));
        end
        if (pair_valid[lane] && pair_ready[lane] && expect_pairs) begin
          pair_index = lane_count[lane] * 4 + lane;
          if (pair_index >= expected_pairs)
            fail($sformatf("pair%0d sent an extra pair (number %0d of %0d) %h", lane, pair_index,
                           expected_pairs, pair_data[lane]));
          else if (pair_data[lane] !== case_pairs[pair_index])
            fail($sformatf("%s pair %0d on pair%0d: expected neighbor %0d %h home %0d %h, seen neighbor %0d %h home %0d %h",
                           case_name, pair_index, lane,
                           case_pairs[pair_index][119:108], case_pairs[pair_index][107:60],
                           case_pairs[pair_index][59:48], case_pairs[pair_index][47:0],
                           pair_data[lane][119:108], pair_data[lane][107:60],
                           pair_data[lane][59:48], pair_data[lane][47:0]));

          // A lane that still waits to send pair n holds back every pair from n + 20 on.
          for (int other = 0; other < 4; other++) begin
            if (next_before[other] < expected_pairs && pair_index >= next_before[other] + 4 * LANE_PAIRS)
              fail($sformatf("%s pair %0d sent on pair%0d while pair %0d still waits on pair%0d",
                             case_name, pair_index, lane, next_before[other], other));
          end
          lane_count[lane]++;
          replay_total++;
          handshakes_now++;
          if (first_handshake_edge < 0)
            first_handshake_edge = clk_edges + 1;
          last_handshake_edge = clk_edges + 1;
        end
      end
      stalled_before[lane] = pair_valid[lane] && !pair_ready[lane];
      data_before[lane] = pair_data[lane];

      case (ready_mode[lane])
        READY_NEVER: ready_next[lane] = 1'b0;
        READY_RANDOM: ready_next[lane] = random_chance(lane, ready_percent[lane]);
        READY_PLANNED: begin
          pair_index = lane_count[lane] * 4 + lane;
          if (stall_left[lane] > 0)
            stall_left[lane]--;
          else if (pair_index < expected_pairs && stall_at[pair_index] && stall_pair[lane] != pair_index) begin
            stall_pair[lane] = pair_index;
            stall_left[lane] = STALL_CYCLES;
          end
          ready_next[lane] = stall_left[lane] == 0;
        end
        default: ready_next[lane] = 1'b1;
      endcase
    end

    // The pair register was loaded at the edge before the one that samples it.
    if (checks_on && latency_pending && pair_valid[0]) begin
      replay_latency = clk_edges - (command_c_edges + 4);
      latency_pending = 1'b0;
    end

    if (handshakes_now == 4)
      full_cycles++;
    clk_reset_seen = !rst_n;
  end

  // Fill monitor
  bit fill_allowed = 1'b0;
  int fill_accepted = 0;
  int fill_first_edge = -1;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n && fill_ready)
        fail("fill_ready high during rst_n");
      if (fill_valid && fill_ready) begin
        if (!rst_n)
          fail("fill beat accepted during rst_n");
        else if (!fill_allowed)
          fail("fill beat accepted outside FILL");
        if (fill_first_edge < 0)
          fill_first_edge = clk_edges + 1;
        fill_accepted++;
      end
    end
  end

  // Outputs forced by the reset itself
  always @(negedge rst_n) begin
    if (checks_on) begin
      #0.05;
      if (fill_ready)
        fail("fill_ready not low right after rst_n fell");
      if (pair_valid !== 4'h0)
        fail($sformatf("pair valid %b not low right after rst_n fell", pair_valid));
    end
  end

  always @(negedge cfg_rst_n) begin
    if (checks_on) begin
      #0.05;
      if (reg_ack)
        fail("reg_ack not low right after cfg_rst_n fell");
    end
  end

  // Register port monitor
  bit cfg_reset_seen = 1'b0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(negedge cfg_rst_n) cfg_reset_seen = 1'b1;

  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if (!cfg_rst_n && reg_ack)
        fail("reg_ack high during cfg_rst_n");
      if (ack_before && !reg_ack && req_before && reg_req && !cfg_reset_seen)
        fail("reg_ack fell while reg_req was high");
      if (!ack_before && reg_ack && !req_before && !reg_req)
        fail("reg_ack rose without a request");
      if (ack_before && reg_ack && req_before && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
    cfg_reset_seen = !cfg_rst_n;
  end

  // Edges still inside the cfg_clk reset, which ends at the second cfg_clk edge after cfg_rst_n
  // rises. Nonblocking, so that a process woken by the same edge sees the count before it.
  int cfg_reset_edges = 2;

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      cfg_reset_edges <= 2;
    else if (cfg_reset_edges > 0)
      cfg_reset_edges <= cfg_reset_edges - 1;
  end

  // reg_ack rises a fixed number of cfg_clk edges after C, unless a reset falls in between.
  int ack_edges = -1;
  bit access_reset = 1'b0;

  always @(negedge rst_n or negedge cfg_rst_n) access_reset = 1'b1;

  // Register access, four-phase. One process owns the port and the tasks hand it their accesses,
  // which keeps the handshake code in one place in the generated model.
  bit access_busy = 1'b0;
  bit access_write = 1'b0;
  logic [15:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;

  initial begin : register_server
    int waited;
    forever begin
      wait (access_busy);
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = access_write;
      reg_addr = access_addr;
      reg_wdata = access_wdata;

      // A request raised in the cfg_clk reset is taken at the first edge after it.
      do @(posedge cfg_clk); while (cfg_reset_edges != 0);
      last_c_edges = clk_edges;
      if (access_write && access_addr == ADDR_COMMAND)
        command_c_edges = clk_edges;
      access_reset = !rst_n;
      waited = 0;
      while (!reg_ack && waited < REG_TIMEOUT_CYCLES) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (!reg_ack)
        fail($sformatf("no reg_ack for %s of 0x%04h", access_write ? "write" : "read", access_addr));
      else if (!access_reset && ack_edges < 0)
        ack_edges = waited;
      else if (!access_reset && waited != ack_edges)
        fail($sformatf("reg_ack for the access to 0x%04h rose %0d cfg_clk edges after C, the first access took %0d",
                       access_addr, waited, ack_edges));
      access_rdata = reg_rdata;

      // Address and data are free once the request falls.
      @(negedge cfg_clk);
      reg_req = 1'b0;
      reg_write = random_next(5) [0];
      reg_addr = random_next(5) [15:0];
      reg_wdata = random_next(5);
      waited = 0;
      while (reg_ack && waited < REG_TIMEOUT_CYCLES) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (reg_ack)
        fail($sformatf("reg_ack stuck high after the request for 0x%04h fell", access_addr));
      access_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_busy = 1'b1;
    wait (!access_busy);
    rdata = access_rdata;
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect_body(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%04h expected 0x%08h, seen 0x%08h", what, addr, expected, data));
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read_word(ADDR_STATUS, status);
  endtask

  task automatic clear_error();
    reg_write_word(ADDR_STATUS, STATUS_ERROR);
  endtask

  // Register snapshots
  logic [31:0] snapshot_before [0:15];
  logic [31:0] snapshot_after [0:15];

  task automatic take_snapshot(input bit after);
    logic [31:0] data;
    for (int i = 0; i < 16; i++) begin
      reg_read_word(16'(i * 4), data);
      if (after)
        snapshot_after[i] = data;
      else
        snapshot_before[i] = data;
    end
  endtask

  // Writes one access that must be refused, and checks that only ERROR changed
  task automatic expect_refused_body(input logic [15:0] addr, input logic [31:0] data, input string what);
    take_snapshot(1'b0);
    if (snapshot_before[2] & STATUS_ERROR)
      fail($sformatf("%s: ERROR already set before the access", what));
    reg_write_word(addr, data);
    take_snapshot(1'b1);
    for (int i = 0; i < 16; i++) begin
      if (i == 2) begin
        if (snapshot_after[2] !== (snapshot_before[2] | STATUS_ERROR))
          fail($sformatf("%s: STATUS expected 0x%08h, seen 0x%08h", what,
                         snapshot_before[2] | STATUS_ERROR, snapshot_after[2]));
      end else if (snapshot_after[i] !== snapshot_before[i]) begin
        fail($sformatf("%s: register 0x%04h changed from 0x%08h to 0x%08h", what, i * 4,
                       snapshot_before[i], snapshot_after[i]));
      end
    end
    clear_error();
    reg_expect_body(ADDR_STATUS, snapshot_before[2], {what, ", after W1C"});
  endtask

  // Writes one access that must be ignored without ERROR
  task automatic expect_ignored_body(input logic [15:0] addr, input logic [31:0] data, input string what);
    take_snapshot(1'b0);
    reg_write_word(addr, data);
    take_snapshot(1'b1);
    for (int i = 0; i < 16; i++) begin
      if (snapshot_after[i] !== snapshot_before[i])
        fail($sformatf("%s: register 0x%04h changed from 0x%08h to 0x%08h", what, i * 4,
                       snapshot_before[i], snapshot_after[i]));
    end
  endtask

  // Case loading
  task automatic load_case(input string name);
    string directory;
    int file;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++) case_config[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 1024; i++) case_atoms[i] = '0;
    for (int i = 0; i < 512; i++) case_list[i] = '0;
    for (int i = 0; i < 8192; i++) case_pairs[i] = '0;

    file = $fopen({directory, "config.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open %sconfig.hex", name, directory));
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "atoms.hex"}, case_atoms);
    $readmemh({directory, "list.hex"}, case_list);
    $readmemh({directory, "pairs.hex"}, case_pairs);
    if (case_config[11] === 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: config.hex holds fewer than 12 values", name));
      $display("BENCH FAIL");
      $finish;
    end

    atom_count = case_config[0];
    home_count = case_config[1];
    rcut_skin = case_config[2];
    threshold = case_config[3];
    case_lanes = case_config[4];
    expected_length = case_config[5];
    expected_pair_count = case_config[6];
    expected_overflow = case_config[7][0];
    expected_words = case_config[8];
    expected_replay_pairs = case_config[9];
    expected_first_group = case_config[10];
    expected_build_base = case_config[11];
    note($sformatf("case %s: %0d atoms, %0d home, %0d list entries, %0d pairs%s", name, atom_count, home_count,
                   expected_length, expected_replay_pairs, expected_overflow ? ", overflow" : ""));
    if (case_lanes != lanes)
      fail($sformatf("case %s was made for LANES %0d, the design has %0d", name, case_lanes, lanes));
  endtask

  // Resets
  task automatic apply_reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
  endtask

  task automatic check_reset_values_body(input string what);
    reg_expect_body(ADDR_ID, 32'h0000_4400 | 32'(lanes), what);
    reg_expect_body(ADDR_STATUS, 32'h0, what);
    for (int addr = 'h0C; addr <= 'h3C; addr += 4)
      reg_expect_body(16'(addr), 32'h0, what);
  endtask

  // Configuration
  task automatic configure(input int atoms, input int homes, input int rcut, input int limit);
    reg_write_word(ADDR_ATOM_COUNT, 32'(atoms));
    reg_write_word(ADDR_HOME_COUNT, 32'(homes));
    reg_write_word(ADDR_RCUT_SKIN, 32'(rcut));
    reg_write_word(ADDR_THRESHOLD, 32'(limit));
    reg_expect_body(ADDR_ATOM_COUNT, 32'(atoms), "ATOM_COUNT readback");
    reg_expect_body(ADDR_HOME_COUNT, 32'(homes), "HOME_COUNT readback");
    reg_expect_body(ADDR_RCUT_SKIN, 32'(rcut), "RCUT_SKIN readback");
    reg_expect_body(ADDR_THRESHOLD, 32'(limit), "THRESHOLD readback");
  endtask

  task automatic configure_case_body();
    configure(atom_count, home_count, rcut_skin, threshold);
  endtask

  // Fill
  function automatic logic [127:0] fill_beat(input int beat);
    logic [63:0] high;
    high = (2 * beat + 1 < atom_count) ? case_atoms[2 * beat + 1] : 64'h0;
    return {high, case_atoms[2 * beat]};
  endfunction

  int fill_sent;
  bit fill_busy = 1'b0;
  int fill_gap_percent = 0;
  int fill_tail_cycles = 0;

  // Drives every beat of the case; a beat once offered stays until it is taken.
  initial begin : fill_server
    int beats;
    bit taken;
    forever begin
      wait (fill_busy);
      beats = (atom_count + 1) / 2;
      fill_sent = 0;
      @(negedge clk);
      fill_valid = 1'b1;
      fill_data = fill_beat(0);
      forever begin
        @(posedge clk);
        taken = fill_valid && fill_ready;
        if (taken)
          fill_sent++;
        if (fill_sent == beats)
          break;
        @(negedge clk);
        if (taken || !fill_valid) begin
          if (fill_gap_percent > 0 && random_chance(4, fill_gap_percent)) begin
            fill_valid = 1'b0;
            fill_data = {random_next(4), random_next(4), random_next(4), random_next(4)};
          end else begin
            fill_valid = 1'b1;
            fill_data = fill_beat(fill_sent);
          end
        end
      end

      // Beats after the last one must wait.
      @(negedge clk);
      fill_data = {random_next(4), random_next(4), random_next(4), random_next(4)};
      repeat (fill_tail_cycles) begin
        @(posedge clk);
        if (fill_ready)
          fail("fill_ready high after the last beat of the fill");
      end
      @(negedge clk);
      fill_allowed = 1'b0;
      fill_valid = 1'b0;
      fill_busy = 1'b0;
    end
  end

  task automatic fill_driver(input int gap_percent, input int tail_cycles);
    fill_gap_percent = gap_percent;
    fill_tail_cycles = tail_cycles;
    fill_busy = 1'b1;
    wait (!fill_busy);
  endtask

  task automatic fill_case_body(input bit offer_early, input int gap_percent);
    logic [31:0] status;
    int beats;
    beats = (atom_count + 1) / 2;
    fill_accepted = 0;
    fill_first_edge = -1;
    fill_allowed = 1'b1;
    fork
      begin
        if (!offer_early)
          reg_write_word(ADDR_COMMAND, COMMAND_FILL);
        fill_driver(gap_percent, 24);
      end
      begin
        if (offer_early) begin
          repeat (8) @(posedge cfg_clk);
          reg_write_word(ADDR_COMMAND, COMMAND_FILL);
        end
      end
    join
    if (fill_accepted != beats)
      fail($sformatf("fill of %s: %0d beats accepted, expected %0d", case_name, fill_accepted, beats));
    // A beat waiting before the command is taken at the edge after the state becomes FILL.
    if (offer_early && fill_first_edge != command_c_edges + 4)
      fail($sformatf("fill of %s: first beat taken at edge C+%0d, expected C+4", case_name,
                     fill_first_edge - command_c_edges));
    status_read(status);
    if (status !== 32'h0)
      fail($sformatf("after the fill of %s: STATUS expected 0x00000000, seen 0x%08h", case_name, status));
  endtask

  // Build
  int build_cycles_seen;

  task automatic build_case_body(input bit already_started);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    int groups;
    int expected_cycles;
    if (!already_started)
      reg_write_word(ADDR_COMMAND, COMMAND_BUILD);
    polls = 0;
    do begin
      status_read(status);
      polls++;
      if (status[1:0] != STATE_BUILD && status[1:0] != STATE_IDLE)
        fail($sformatf("build of %s: STATUS 0x%08h shows state %0d", case_name, status, status[1:0]));
    end while (status[1:0] != STATE_IDLE && polls < 2000);
    if (status[1:0] != STATE_IDLE)
      fail($sformatf("build of %s did not return to IDLE", case_name));
    if (status !== (expected_overflow ? STATUS_OVERFLOW : STATUS_LIST_VALID))
      fail($sformatf("after the build of %s: STATUS expected 0x%08h, seen 0x%08h", case_name,
                     expected_overflow ? STATUS_OVERFLOW : STATUS_LIST_VALID, status));
    reg_expect_body(ADDR_LIST_LENGTH, 32'(expected_length), {"LIST_LENGTH of ", case_name});
    reg_expect_body(ADDR_PAIR_COUNT, 32'(expected_pair_count), {"PAIR_COUNT of ", case_name});

    groups = (home_count + lanes - 1) / lanes;
    expected_cycles = (lanes < home_count ? lanes : home_count) + groups * atom_count + BUILD_PIPELINE_CYCLES;
    if (expected_cycles != expected_build_base + BUILD_PIPELINE_CYCLES)
      fail($sformatf("case %s: BUILD_CYCLES base %0d disagrees with the formula", case_name, expected_build_base));
    reg_read_word(ADDR_BUILD_CYCLES, value);
    build_cycles_seen = value;
    if (value !== 32'(expected_cycles))
      fail($sformatf("BUILD_CYCLES of %s: expected %0d + D %0d = %0d, seen %0d", case_name,
                     expected_cycles - BUILD_PIPELINE_CYCLES, BUILD_PIPELINE_CYCLES, expected_cycles, value));
  endtask

  // List words through LIST_INDEX and LIST_DATA0..3
  task automatic compare_word_body(input int word);
    logic [127:0] seen;
    logic [31:0] data;
    reg_write_word(ADDR_LIST_INDEX, 32'(word));
    for (int part = 0; part < 4; part++) begin
      reg_read_word(16'(ADDR_LIST_DATA0 + part * 4), data);
      seen[part * 32 +: 32] = data;
    end
    if (seen !== case_list[word])
      fail($sformatf("%s list word %0d: expected %h, seen %h", case_name, word, case_list[word], seen));
  endtask

  // Words after an overflow: only complete words are defined.
  function automatic int comparable_words();
    if (!expected_overflow)
      return expected_words;
    return (expected_length / 10 < expected_words) ? expected_length / 10 : expected_words;
  endfunction

  task automatic compare_list_body(input bit all_words);
    int words;
    words = comparable_words();
    if (all_words || words <= 4) begin
      for (int word = 0; word < words; word++)
        compare_word_body(word);
    end else begin
      compare_word_body(0);
      compare_word_body(1);
      compare_word_body(words / 2);
      compare_word_body(words - 1);
    end
    reg_expect_body(ADDR_LIST_INDEX, 32'(words - 1), "LIST_INDEX readback");
  endtask

  // Replay

  // A lane stalled on pair k lets the replay run on to pair k + 19, so for each group change at pair j
  // the lane of pair j - LANES - 20 is stalled. The old group's last LANES pairs then wait while the
  // new group loads its home set.
  function automatic void plan_stalls();
    int change;
    for (int i = 0; i < 8192; i++) stall_at[i] = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      stall_pair[lane] = -1;
      stall_left[lane] = 0;
    end
    for (int i = 1; i < expected_replay_pairs; i++) begin
      change = i - lanes - 4 * LANE_PAIRS;
      if (case_pairs[i][59:48] / 12'(lanes) != case_pairs[i - 1][59:48] / 12'(lanes) && change >= 0)
        stall_at[change] = 1'b1;
    end
  endfunction

  task automatic arm_pairs();
    for (int lane = 0; lane < 4; lane++) lane_count[lane] = 0;
    replay_total = 0;
    first_handshake_edge = -1;
    last_handshake_edge = -1;
    full_cycles = 0;
    replay_latency = -1;
    expected_pairs = expected_replay_pairs;
    latency_pending = expected_replay_pairs > 0;
    plan_stalls();
    expect_pairs = 1'b1;
  endtask

  task automatic check_lane_counts(input string what);
    int expected;
    for (int lane = 0; lane < 4; lane++) begin
      expected = (expected_replay_pairs - lane + 3) / 4;
      if (lane_count[lane] != expected)
        fail($sformatf("%s: pair%0d carried %0d pairs, expected %0d", what, lane, lane_count[lane], expected));
    end
  endtask

  task automatic wait_replay_done_body(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      status_read(status);
      polls++;
      if (status[1:0] != STATE_REPLAY && status[1:0] != STATE_IDLE)
        fail($sformatf("%s: STATUS 0x%08h shows state %0d", what, status, status[1:0]));
    end while (status[1:0] == STATE_REPLAY && polls < 3000);
    if (status !== STATUS_LIST_VALID)
      fail($sformatf("%s: STATUS after the replay expected 0x%08h, seen 0x%08h", what, STATUS_LIST_VALID, status));
    check_lane_counts(what);
    reg_expect_body(ADDR_REPLAY_PAIRS, 32'(expected_replay_pairs), {what, ": REPLAY_PAIRS"});
    repeat (8) @(posedge clk);
    expect_pairs = 1'b0;
    latency_pending = 1'b0;
  endtask

  task automatic check_latency(input string what);
    if (expected_replay_pairs == 0)
      return;
    if (replay_latency < 0)
      fail($sformatf("%s: no first pair seen", what));
    else if (replay_latency > REPLAY_LATENCY_LIMIT)
      fail($sformatf("%s: first pair after %0d cycles, limit %0d", what, replay_latency, REPLAY_LATENCY_LIMIT));
  endtask

  task automatic replay_case_body(input string what);
    if (expected_overflow) begin
      expect_refused_body(ADDR_COMMAND, COMMAND_REPLAY, {what, ": REPLAY of an overflowed list"});
      return;
    end
    arm_pairs();
    reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
    wait_replay_done_body(what);
    check_latency(what);
  endtask

  task automatic set_ready_all(input int mode, input int percent);
    for (int lane = 0; lane < 4; lane++) begin
      ready_mode[lane] = mode;
      ready_percent[lane] = percent;
    end
  endtask

  // Operations run one at a time in one process, so each appears once in the generated model.
  localparam int OP_EXPECT = 0;
  localparam int OP_REFUSED = 1;
  localparam int OP_IGNORED = 2;
  localparam int OP_CONFIGURE = 3;
  localparam int OP_FILL = 4;
  localparam int OP_BUILD = 5;
  localparam int OP_COMPARE_LIST = 6;
  localparam int OP_COMPARE_WORD = 7;
  localparam int OP_REPLAY = 8;
  localparam int OP_REPLAY_DONE = 9;
  localparam int OP_RESET_VALUES = 10;

  bit op_busy = 1'b0;
  int op_code = 0;
  logic [31:0] op_first = '0;
  logic [31:0] op_second = '0;
  string op_text = "";

  initial begin : operation_server
    forever begin
      wait (op_busy);
      case (op_code)
        OP_EXPECT: reg_expect_body(op_first[15:0], op_second, op_text);
        OP_REFUSED: expect_refused_body(op_first[15:0], op_second, op_text);
        OP_IGNORED: expect_ignored_body(op_first[15:0], op_second, op_text);
        OP_CONFIGURE: configure_case_body();
        OP_FILL: fill_case_body(op_first[0], op_second);
        OP_BUILD: build_case_body(op_first[0]);
        OP_COMPARE_LIST: compare_list_body(op_first[0]);
        OP_COMPARE_WORD: compare_word_body(op_first);
        OP_REPLAY: replay_case_body(op_text);
        OP_REPLAY_DONE: wait_replay_done_body(op_text);
        default: check_reset_values_body(op_text);
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic run_operation(input int code, input logic [31:0] first, input logic [31:0] second, input string text);
    op_code = code;
    op_first = first;
    op_second = second;
    op_text = text;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    run_operation(OP_EXPECT, 32'(addr), expected, what);
  endtask

  task automatic expect_refused(input logic [15:0] addr, input logic [31:0] data, input string what);
    run_operation(OP_REFUSED, 32'(addr), data, what);
  endtask

  task automatic expect_ignored(input logic [15:0] addr, input logic [31:0] data, input string what);
    run_operation(OP_IGNORED, 32'(addr), data, what);
  endtask

  task automatic configure_case();
    run_operation(OP_CONFIGURE, 0, 0, "");
  endtask

  task automatic fill_case(input bit offer_early, input int gap_percent);
    run_operation(OP_FILL, 32'(offer_early), gap_percent, "");
  endtask

  task automatic build_case();
    run_operation(OP_BUILD, 0, 0, "");
  endtask

  task automatic finish_build();
    run_operation(OP_BUILD, 1, 0, "");
  endtask

  task automatic compare_list(input bit all_words);
    run_operation(OP_COMPARE_LIST, 32'(all_words), 0, "");
  endtask

  task automatic compare_word(input int word);
    run_operation(OP_COMPARE_WORD, word, 0, "");
  endtask

  task automatic replay_case(input string what);
    run_operation(OP_REPLAY, 0, 0, what);
  endtask

  task automatic wait_replay_done(input string what);
    run_operation(OP_REPLAY_DONE, 0, 0, what);
  endtask

  task automatic check_reset_values(input string what);
    run_operation(OP_RESET_VALUES, 0, 0, what);
  endtask

  // Whole flow of one case
  task automatic run_case(input string name, input bit offer_early, input int gap_percent, input bit all_words);
    load_case(name);
    configure_case();
    fill_case(offer_early, gap_percent);
    build_case();
    compare_list(all_words);
    replay_case({name, " replay"});
  endtask

  // Workload: throughput and latency figures
  task automatic test_workload();
    real build_rate;
    real replay_rate;
    int groups;
    int latency_first;
    int window;

    load_case("workload");
    configure_case();
    fill_case(1'b0, 0);
    build_case();
    compare_list(1'b1);

    groups = (home_count + lanes - 1) / lanes;
    build_rate = $itor(lanes * atom_count * groups) / $itor(build_cycles_seen);

    // The workload list is dense, so neighbors on successive slots spread over the banks, conflicts
    // are rare and the rate is close to four pairs a cycle.
    set_ready_all(READY_ALWAYS, 100);
    replay_case("workload replay 1");
    latency_first = replay_latency;
    window = last_handshake_edge - first_handshake_edge + 1;
    replay_rate = $itor(replay_total) / $itor(window);
    note($sformatf("replay 1: %0d pairs in %0d cycles, %0d cycles with all four lanes busy, latency %0d",
                   replay_total, window, full_cycles, replay_latency));

    repeat (60) @(posedge clk);
    replay_case("workload replay 2");
    note($sformatf("replay 2: latency %0d", replay_latency));

    // throughput targets of the specification
    if (build_rate < 0.95 * lanes)
      fail($sformatf("build: %.4f pairs a cycle, target %.2f", build_rate, 0.95 * lanes));
    if (replay_rate < 3.8)
      fail($sformatf("replay: %.4f pairs a cycle, target 3.8", replay_rate));

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE build_pairs_per_cycle %.4f", build_rate);
    $display("FIGURE replay_pairs_per_cycle %.4f", replay_rate);
    $display("FIGURE replay_full_cycles %0d", full_cycles);
    $display("FIGURE replay_latency_cycles %0d", latency_first > replay_latency ? latency_first : replay_latency);
  endtask

  // R1, R2 and short groups
  task automatic test_review();
    set_ready_all(READY_ALWAYS, 100);
    run_case("r1_groups", 1'b1, 0, 1'b1);
    replay_case("r1_groups replay 2");

    // Second GROUP right after the first group's single pair
    run_case("a3_single_pair_group", 1'b0, 0, 1'b1);
    note($sformatf("a3_single_pair_group replay 1: latency %0d", replay_latency));
    replay_case("a3_single_pair_group replay 2");
    note($sformatf("a3_single_pair_group replay 2: latency %0d", replay_latency));

    run_case("r2_pointer", 1'b0, 20, 1'b1);
    run_case("short_groups", 1'b1, 0, 1'b1);
    ready_mode[2] = READY_RANDOM;
    ready_percent[2] = 40;
    replay_case("short_groups replay with pair2 slow");

    // Home sets reloaded while the old group's pairs wait behind a slow lane
    set_ready_all(READY_ALWAYS, 100);
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 10;
    run_case("r1_groups", 1'b0, 0, 1'b0);

    // Every group change held up behind a stalled lane
    set_ready_all(READY_PLANNED, 100);
    run_case("stalled_changes", 1'b0, 0, 1'b1);
    set_ready_all(READY_ALWAYS, 100);

    // The first neighbor of reuse_moved is the last one of the reuse replay before it, at a new
    // position, so a neighbor held over from the earlier replay shows in the first pair.
    run_case("reuse", 1'b0, 0, 1'b1);
    load_case("reuse_moved");
    configure_case();
    fill_case(1'b0, 0);
    build_case();
    compare_list(1'b1);
    replay_case("reuse_moved after a replay of reuse");
  endtask

  // R4: rst_n alone mid-fill and mid-replay
  task automatic test_port_resets();
    logic [31:0] status;
    int beats_before;

    // Mid-fill, with fill_valid held high through the reset
    load_case("random_a");
    configure_case();
    fill_accepted = 0;
    fill_allowed = 1'b1;
    reg_write_word(ADDR_COMMAND, COMMAND_FILL);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_data = fill_beat(0);
    beats_before = 0;
    while (beats_before < 7) begin
      @(posedge clk);
      if (fill_valid && fill_ready)
        beats_before++;
      @(negedge clk);
      fill_data = fill_beat(beats_before);
    end
    fill_allowed = 1'b0;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (fill_accepted != 7)
      fail($sformatf("mid-fill reset: %0d beats accepted, expected 7", fill_accepted));
    check_reset_values("after rst_n mid-fill");
    @(negedge clk);
    fill_valid = 1'b0;

    // The partial fill is redone in full.
    configure_case();
    fill_case(1'b0, 0);
    build_case();
    compare_list(1'b0);
    replay_case("random_a after rst_n mid-fill");

    // Mid-replay, with pair1 stalled
    ready_mode[1] = READY_NEVER;
    arm_pairs();
    latency_pending = 1'b0;
    reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
    repeat (80) @(posedge clk);
    if (!pair_valid[1])
      fail("pair1_valid low while pair1 is stalled in a replay");
    status_read(status);
    if (status[1:0] != STATE_REPLAY)
      fail($sformatf("stalled replay: STATUS 0x%08h, expected state REPLAY", status));
    @(negedge clk);
    expect_pairs = 1'b0;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    ready_mode[1] = READY_ALWAYS;
    check_reset_values("after rst_n mid-replay");
    expect_refused(ADDR_COMMAND, COMMAND_REPLAY, "REPLAY after rst_n");

    // Banks keep their contents, so the list builds again without a fill.
    configure_case();
    build_case();
    compare_list(1'b1);
    replay_case("random_a replay after rst_n mid-replay");

    // Mid-build, around the first two sweep starts and inside the sweeps
    load_case("edges");
    configure_case();
    fill_case(1'b0, 0);
    for (int i = 0; i < 13; i++) begin
      reset_in_build(build_reset_offsets[i], 3 + i % 3);
      reg_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS after rst_n %0d cycles into a build", build_reset_offsets[i]));
      if (i == 0)
        expect_refused(ADDR_COMMAND, COMMAND_REPLAY, "REPLAY after rst_n mid-build");
      configure_case();
      build_case();
      compare_list(1'b1);
    end
    replay_case("edges after rst_n mid-build");

    // R5 in a long build
    run_case("workload", 1'b0, 0, 1'b0);
  endtask

  // Pulls rst_n the given number of cycles after the serving edge of a BUILD command.
  int build_reset_offsets [0:12] = '{2, 5, 6, 7, 8, 9, 10, 11, 47, 48, 50, 91, 136};

  task automatic reset_in_build(input int offset, input int cycles);
    command_c_edges = -1;
    fork
      reg_write_word(ADDR_COMMAND, COMMAND_BUILD);
      begin
        wait (command_c_edges >= 0);
        @(negedge clk);
        while (clk_edges < command_c_edges + 3 + offset)
          @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // rst_n alone across one register transfer
  int reset_fall_edges;
  bit reset_released;

  task automatic pulse_clk_reset(input real delay_ns, input int cycles);
    #(delay_ns);
    @(negedge clk);
    reset_fall_edges = clk_edges;
    expect_pairs = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_released = 1'b1;
  endtask

  task automatic test_clk_reset_transfers();
    real offsets [0:9];
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pattern;
    int served_edge;
    bit served_first;
    bit unsure;
    offsets = '{-4.0, 1.0, 4.0, 6.0, 7.5, 9.0, 13.0, 19.0, 27.0, 38.0};
    load_case("r2_pointer");
    configure_case();
    fill_case(1'b0, 0);
    build_case();
    compare_list(1'b0);

    // Read of THRESHOLD
    for (int i = 0; i < 10; i++) begin
      pattern = 32'h00A5_0000 | 32'(i * 37 + 5);
      reg_write_word(ADDR_THRESHOLD, pattern);
      reset_released = 1'b0;
      fork
        begin
          if (offsets[i] < 0.0) #(-offsets[i]);
          reg_read_word(ADDR_THRESHOLD, data);
        end
        pulse_clk_reset(offsets[i] < 0.0 ? 0.0 : offsets[i], 10);
      join
      served_edge = last_c_edges + 3;
      served_first = served_edge <= reset_fall_edges;
      unsure = served_edge >= reset_fall_edges - 1 && served_edge <= reset_fall_edges + 1;
      note($sformatf("read across rst_n at %.1f ns: served %s the reset, read 0x%08h", offsets[i],
                     unsure ? "at" : served_first ? "before" : "after", data));
      if (!unsure && data !== (served_first ? pattern : 32'h0))
        fail($sformatf("read across rst_n at %.1f ns: expected 0x%08h, seen 0x%08h", offsets[i],
                       served_first ? pattern : 32'h0, data));
      if (unsure && data !== pattern && data !== 32'h0)
        fail($sformatf("read across rst_n at %.1f ns: seen 0x%08h", offsets[i], data));
      reg_expect(ADDR_THRESHOLD, 32'h0, "THRESHOLD after rst_n");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    end

    // Command write of REPLAY, pair3 stalled so that the replay is still running at the reset
    ready_mode[3] = READY_NEVER;
    for (int i = 0; i < 10; i++) begin
      configure_case();
      build_case();
      compare_word(0);
      arm_pairs();
      latency_pending = 1'b0;
      reset_released = 1'b0;
      fork
        begin
          if (offsets[i] < 0.0) #(-offsets[i]);
          reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
        end
        pulse_clk_reset(offsets[i] < 0.0 ? 0.0 : offsets[i], 10);
      join
      served_edge = last_c_edges + 3;
      served_first = served_edge <= reset_fall_edges;
      unsure = served_edge >= reset_fall_edges - 1 && served_edge <= reset_fall_edges + 1;
      status_read(status);
      note($sformatf("REPLAY across rst_n at %.1f ns: served %s the reset, %0d pairs, STATUS 0x%08h", offsets[i],
                     unsure ? "at" : served_first ? "before" : "after", replay_total, status));
      if (status !== 32'h0 && status !== STATUS_ERROR)
        fail($sformatf("REPLAY across rst_n at %.1f ns: STATUS 0x%08h", offsets[i], status));
      else if (!unsure && status[4] != !served_first)
        fail($sformatf("REPLAY across rst_n at %.1f ns: served %s the reset, but ERROR is %0d", offsets[i],
                       served_first ? "before" : "after", status[4]));
      if (!served_first && !unsure && replay_total != 0)
        fail($sformatf("REPLAY served after rst_n sent %0d pairs", replay_total));
      clear_error();
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n and W1C");
    end
    ready_mode[3] = READY_ALWAYS;

    // Accesses in the first cycle after the reset ends
    for (int i = 0; i < 3; i++) begin
      pulse_clk_reset(0.0, 6 + i);
      reg_write_word(ADDR_THRESHOLD, 32'h0012_3456 + 32'(i));
      reg_expect(ADDR_THRESHOLD, 32'h0012_3456 + 32'(i), "THRESHOLD written right after rst_n");
    end
    pulse_clk_reset(0.0, 8);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS read right after rst_n");
    configure_case();
    build_case();
    compare_list(1'b0);
    replay_case("r2_pointer after the rst_n tests");
  endtask

  // cfg_rst_n alone across one register transfer
  task automatic pulse_cfg_reset(input real delay_ns, input int cycles);
    #(delay_ns);
    @(negedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_cfg_reset_transfers();
    real offsets [0:11];
    logic [31:0] data;
    logic [31:0] pattern;
    offsets = '{-3.0, 0.5, 3.0, 5.5, 8.0, 10.5, 13.0, 15.5, 18.0, 23.0, 30.0, 42.0};
    load_case("r2_pointer");
    configure_case();
    fill_case(1'b0, 0);
    build_case();
    compare_list(1'b0);

    // Read of THRESHOLD, which the reset must not disturb
    for (int i = 0; i < 12; i++) begin
      pattern = 32'h005A_0000 | 32'(i * 91 + 3);
      reg_write_word(ADDR_THRESHOLD, pattern);
      fork
        begin
          if (offsets[i] < 0.0) #(-offsets[i]);
          reg_read_word(ADDR_THRESHOLD, data);
        end
        pulse_cfg_reset(offsets[i] < 0.0 ? 0.0 : offsets[i], 2 + i % 3);
      join
      if (data !== pattern)
        fail($sformatf("read across cfg_rst_n at %.1f ns: expected 0x%08h, seen 0x%08h", offsets[i], pattern, data));
      reg_expect(ADDR_THRESHOLD, pattern, "THRESHOLD after cfg_rst_n");
    end
    reg_write_word(ADDR_THRESHOLD, 32'(threshold));

    // REPLAY write: the list goes out exactly once
    for (int i = 0; i < 12; i++) begin
      arm_pairs();
      latency_pending = 1'b0;
      fork
        begin
          if (offsets[i] < 0.0) #(-offsets[i]);
          reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
        end
        pulse_cfg_reset(offsets[i] < 0.0 ? 0.0 : offsets[i], 2 + i % 3);
      join
      repeat (100) @(posedge clk);
      wait_replay_done($sformatf("REPLAY across cfg_rst_n at %.1f ns", offsets[i]));
    end

    // Accesses in the first cycle after the reset ends
    pulse_cfg_reset(0.0, 3);
    arm_pairs();
    reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
    wait_replay_done("REPLAY written right after cfg_rst_n");
    pulse_cfg_reset(0.0, 2);
    reg_expect(ADDR_THRESHOLD, 32'(threshold), "THRESHOLD read right after cfg_rst_n");
    pulse_cfg_reset(0.0, 4);
    reg_write_word(ADDR_RCUT_SKIN, 32'(rcut_skin + 1));
    reg_expect(ADDR_RCUT_SKIN, 32'(rcut_skin + 1), "RCUT_SKIN written right after cfg_rst_n");
  endtask

  // Backpressure and bank conflicts
  task automatic test_backpressure();
    int lane;
    set_ready_all(READY_ALWAYS, 100);
    run_case("conflicts", 1'b0, 0, 1'b1);
    lane = seed % 4;
    ready_mode[lane] = READY_RANDOM;
    ready_percent[lane] = 30;
    replay_case($sformatf("conflicts with pair%0d at 30%%", lane));
    set_ready_all(READY_RANDOM, 55);
    replay_case("conflicts with every lane at 55%");
    set_ready_all(READY_RANDOM, 15);
    replay_case("conflicts with every lane at 15%");

    run_case("workload", 1'b1, 10, 1'b0);
    set_ready_all(READY_ALWAYS, 100);
    ready_mode[(seed + 2) % 4] = READY_RANDOM;
    ready_percent[(seed + 2) % 4] = 50;
    replay_case("workload with one slow lane");
    set_ready_all(READY_RANDOM, 70);
    replay_case("workload with every lane at 70%");
    set_ready_all(READY_ALWAYS, 100);
  endtask

  // Refused accesses, wrong states, overflow
  task automatic test_errors();
    logic [31:0] status;

    // Reset values and refused accesses in IDLE
    check_reset_values("after the first reset");
    expect_refused(ADDR_COMMAND, COMMAND_REPLAY, "REPLAY with no list");
    expect_refused(ADDR_COMMAND, 32'd0, "COMMAND 0");
    expect_refused(ADDR_COMMAND, 32'd4, "COMMAND 4");
    expect_refused(ADDR_COMMAND, 32'd8, "COMMAND 8");
    expect_refused(ADDR_COMMAND, COMMAND_FILL, "FILL with ATOM_COUNT 0");
    expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD with HOME_COUNT 0");

    // Field widths and unmapped addresses
    reg_write_word(ADDR_ATOM_COUNT, 32'hFFFF_FFFF);
    reg_write_word(ADDR_HOME_COUNT, 32'hFFFF_FFFF);
    reg_write_word(ADDR_RCUT_SKIN, 32'hFFFF_FFFF);
    reg_write_word(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_ATOM_COUNT, 32'h7FF, "ATOM_COUNT width");
    reg_expect(ADDR_HOME_COUNT, 32'h7FF, "HOME_COUNT width");
    reg_expect(ADDR_RCUT_SKIN, 32'h1FFF, "RCUT_SKIN width");
    reg_expect(ADDR_THRESHOLD, 32'hFF_FFFF, "THRESHOLD width");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after wide writes");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND reads 0");
    expect_refused(ADDR_COMMAND, COMMAND_FILL, "FILL with ATOM_COUNT 2047");
    expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD with ATOM_COUNT 2047");
    reg_write_word(ADDR_ATOM_COUNT, 32'd1025);
    reg_write_word(ADDR_HOME_COUNT, 32'd8);
    expect_refused(ADDR_COMMAND, COMMAND_FILL, "FILL with ATOM_COUNT 1025");
    expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD with ATOM_COUNT 1025");
    reg_write_word(ADDR_ATOM_COUNT, 32'd40);
    reg_write_word(ADDR_HOME_COUNT, 32'd41);
    expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD with HOME_COUNT above ATOM_COUNT");
    reg_write_word(ADDR_HOME_COUNT, 32'd0);
    expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD with HOME_COUNT 0");
    expect_ignored(16'h0040, 32'hFFFF_FFFF, "write to unmapped 0x0040");
    expect_ignored(16'h800C, 32'h0000_0123, "write to unmapped 0x800C");
    expect_ignored(16'h1010, 32'h0000_0005, "write to unmapped 0x1010");
    expect_ignored(ADDR_ID, 32'hFFFF_FFFF, "write to ID");
    expect_ignored(ADDR_LIST_LENGTH, 32'hFFFF_FFFF, "write to LIST_LENGTH");
    expect_ignored(ADDR_PAIR_COUNT, 32'h0000_1234, "write to PAIR_COUNT");
    expect_ignored(ADDR_BUILD_CYCLES, 32'h0000_0077, "write to BUILD_CYCLES");
    expect_ignored(ADDR_REPLAY_PAIRS, 32'h0000_0099, "write to REPLAY_PAIRS");
    expect_ignored(ADDR_LIST_DATA0 + 16'h8, 32'hFFFF_FFFF, "write to LIST_DATA2");
    expect_ignored(ADDR_STATUS, 32'h0000_000F, "STATUS write without bit 4");
    reg_expect(16'h0040, 32'h0, "unmapped 0x0040");
    reg_expect(16'h8008, 32'h0, "unmapped 0x8008");
    reg_expect(16'h100C, 32'h0, "unmapped 0x100C");
    reg_expect(16'hFFFC, 32'h0, "unmapped 0xFFFC");

    // ERROR is sticky and clears only on a written 1
    reg_write_word(ADDR_COMMAND, 32'd0);
    reg_expect(ADDR_STATUS, STATUS_ERROR, "ERROR set");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFEF);
    reg_expect(ADDR_STATUS, STATUS_ERROR, "ERROR after a STATUS write without bit 4");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "ERROR after W1C");

    // Overflowed build, and accesses during FILL and BUILD
    load_case("overflow");
    configure_case();
    fill_accepted = 0;
    fill_allowed = 1'b1;
    reg_write_word(ADDR_COMMAND, COMMAND_FILL);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS in FILL");
    expect_refused(ADDR_ATOM_COUNT, 32'd3, "ATOM_COUNT write in FILL");
    expect_refused(ADDR_HOME_COUNT, 32'd3, "HOME_COUNT write in FILL");
    expect_refused(ADDR_RCUT_SKIN, 32'd3, "RCUT_SKIN write in FILL");
    expect_refused(ADDR_THRESHOLD, 32'd3, "THRESHOLD write in FILL");
    expect_refused(ADDR_LIST_INDEX, 32'd3, "LIST_INDEX write in FILL");
    expect_refused(ADDR_COMMAND, COMMAND_FILL, "FILL in FILL");
    expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD in FILL");
    expect_refused(ADDR_COMMAND, COMMAND_REPLAY, "REPLAY in FILL");
    if (fill_accepted != 0)
      fail("fill beat accepted with fill_valid low");
    fill_driver(0, 16);
    if (fill_accepted != (atom_count + 1) / 2)
      fail($sformatf("fill of overflow: %0d beats accepted", fill_accepted));
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the fill");

    reg_write_word(ADDR_COMMAND, COMMAND_BUILD);
    status_read(status);
    if (status[1:0] == STATE_BUILD) begin
      reg_write_word(ADDR_THRESHOLD, 32'd1);
      reg_write_word(ADDR_COMMAND, COMMAND_FILL);
      status_read(status);
      if (status[1:0] != STATE_BUILD)
        fail("the overflow build ended before the refused writes could be checked");
      else if (!status[4])
        fail($sformatf("writes during BUILD: STATUS 0x%08h without ERROR", status));
      reg_expect(ADDR_THRESHOLD, 32'(threshold), "THRESHOLD after a write in BUILD");
      clear_error();
    end else begin
      fail($sformatf("STATUS 0x%08h right after the BUILD command of overflow", status));
    end
    finish_build();
    compare_list(1'b1);
    replay_case("overflow");

    // A small list, then writes during a stalled REPLAY
    load_case("r1_groups");
    configure_case();
    fill_case(1'b1, 30);
    build_case();
    compare_list(1'b0);
    ready_mode[0] = READY_NEVER;
    arm_pairs();
    latency_pending = 1'b0;
    reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
    repeat (60) @(posedge clk);
    reg_expect(ADDR_STATUS, STATUS_LIST_VALID | 32'(STATE_REPLAY), "STATUS in a stalled REPLAY");
    expect_refused(ADDR_COMMAND, COMMAND_REPLAY, "REPLAY in REPLAY");
    expect_refused(ADDR_COMMAND, COMMAND_FILL, "FILL in REPLAY");
    expect_refused(ADDR_COMMAND, 32'd7, "COMMAND 7 in REPLAY");
    expect_refused(ADDR_ATOM_COUNT, 32'd9, "ATOM_COUNT write in REPLAY");
    expect_refused(ADDR_LIST_INDEX, 32'd1, "LIST_INDEX write in REPLAY");
    ready_mode[0] = READY_ALWAYS;
    wait_replay_done("r1_groups stalled replay");

    // FILL ends the list
    fill_case(1'b0, 0);
    expect_refused(ADDR_COMMAND, COMMAND_REPLAY, "REPLAY after a FILL");
    reg_expect(ADDR_LIST_LENGTH, 32'(expected_length), "LIST_LENGTH after a FILL");
    build_case();
    replay_case("r1_groups after a second fill");
  endtask

  // One named case (+case=NAME), for trial builds at another LANES
  task automatic test_one_case();
    string name;
    if (!$value$plusargs("case=%s", name))
      fail("test=case needs +case=NAME");
    else begin
      set_ready_all(READY_ALWAYS, 100);
      run_case(name, 1'b0, 0, 1'b1);
      set_ready_all(READY_RANDOM, 50);
      replay_case({name, " with every lane at 50%"});
      set_ready_all(READY_PLANNED, 100);
      replay_case({name, " with a stall before every group change"});
      set_ready_all(READY_ALWAYS, 100);
    end
  endtask

  task automatic test_edges();
    set_ready_all(READY_ALWAYS, 100);
    run_case("empty", 1'b0, 0, 1'b1);
    replay_case("empty replay 2");
    run_case("edges", 1'b1, 25, 1'b1);
    set_ready_all(READY_RANDOM, 60);
    replay_case("edges with every lane at 60%");
    set_ready_all(READY_ALWAYS, 100);
    run_case("full", 1'b0, 0, 1'b0);
    set_ready_all(READY_RANDOM, 80);
    replay_case("full with every lane at 80%");
    set_ready_all(READY_ALWAYS, 100);
    run_case("squares", 1'b0, 0, 1'b1);
    run_case("single", 1'b1, 0, 1'b1);
  endtask

  task automatic test_random();
    set_ready_all(READY_RANDOM, 45 + seed % 40);
    run_case("random_a", seed[0], 15, 1'b1);
    set_ready_all(READY_ALWAYS, 100);
    replay_case("random_a with every lane ready");
    set_ready_all(READY_RANDOM, 85 - seed % 40);
    run_case("random_b", !seed[0], 35, 1'b1);
    ready_mode[seed % 4] = READY_ALWAYS;
    replay_case("random_b replay 2");
    set_ready_all(READY_ALWAYS, 100);
  endtask

  // Watchdog
  initial begin
    #400000;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    logic [31:0] id;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 8; i++) random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'(i) * 32'h0101_0101 + 32'h1;
    for (int lane = 0; lane < 4; lane++) begin
      ready_mode[lane] = READY_ALWAYS;
      ready_percent[lane] = 100;
      lane_count[lane] = 0;
      stalled_before[lane] = 1'b0;
      stall_pair[lane] = -1;
      stall_left[lane] = 0;
    end

    apply_reset_both();
    checks_on = 1'b1;
    reg_read_word(ADDR_ID, id);
    lanes = id[7:0];
    if (id[31:8] !== 24'h000044 || id[7:0] == 8'h0)
      fail($sformatf("ID 0x%08h, expected 0x000044nn", id));

    case (test_name)
      "workload": test_workload();
      "review": test_review();
      "port_resets": test_port_resets();
      "clk_reset": test_clk_reset_transfers();
      "cfg_reset": test_cfg_reset_transfers();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "edges": test_edges();
      "random": test_random();
      "case": test_one_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    $display("FIGURE cycles %0d", clk_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

`default_nettype wire

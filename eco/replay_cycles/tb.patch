--- a/tb/cuprite_ple_tb.sv
+++ b/tb/cuprite_ple_tb.sv
@@ -11,6 +11,10 @@
   localparam int REG_TIMEOUT_CYCLES = 400;
   localparam int ERROR_LIMIT = 50;
 
+  // REPLAY_CYCLES of a list that holds only END, and its saturation value
+  localparam int REPLAY_CYCLES_EMPTY = 5;
+  localparam int REPLAY_CYCLES_MAX = 'h1F_FFFF;
+
   // Pairs that one output lane holds between issue and transfer, and the length of a planned stall
   localparam int LANE_PAIRS = 5;
   localparam int STALL_CYCLES = 32;
@@ -29,6 +33,11 @@
   localparam logic [15:0] ADDR_REPLAY_PAIRS = 16'h0028;
   localparam logic [15:0] ADDR_LIST_INDEX = 16'h002C;
   localparam logic [15:0] ADDR_LIST_DATA0 = 16'h0030;
+  localparam logic [15:0] ADDR_REPLAY_CYCLES = 16'h0040;
+  localparam int REGISTER_COUNT = 17;
+
+  // ID without LANES: revision 1, four pair lanes, four banks
+  localparam logic [31:0] ID_FIXED = 32'h0001_4400;
 
   localparam logic [31:0] COMMAND_FILL = 32'd1;
   localparam logic [31:0] COMMAND_BUILD = 32'd2;
@@ -367,6 +376,31 @@
       cfg_reset_edges <= cfg_reset_edges - 1;
   end
 
+  // REPLAY_CYCLES of the replay under test. Its REPLAY write is the first command after arm_pairs,
+  // and the C of that write gives the serving edge E3 = C + 3. Reads in the replay may not fall.
+  bit replay_armed = 1'b0;
+  bit replay_running = 1'b0;
+  int replay_c_edges = 0;
+  int replay_cycles_known = 0;
+  int replay_cycles_highest = 0;
+  int replay_cycles_reads = 0;
+
+  always @(negedge rst_n) begin
+    replay_running = 1'b0;
+    replay_cycles_known = 0;
+  end
+
+  function automatic void replay_cycles_during(input logic [31:0] value);
+    if ($isunknown(value) || value > 32'(REPLAY_CYCLES_MAX))
+      fail($sformatf("REPLAY_CYCLES read 0x%08h during a replay", value));
+    else if (value < 32'(replay_cycles_highest))
+      fail($sformatf("REPLAY_CYCLES read %0d during a replay, after %0d in the same replay", value,
+                     replay_cycles_highest));
+    else
+      replay_cycles_highest = value;
+    replay_cycles_reads++;
+  endfunction
+
   // reg_ack rises a fixed number of cfg_clk edges after C, unless a reset falls in between.
   int ack_edges = -1;
   bit access_reset = 1'b0;
@@ -394,8 +428,15 @@
       // A request raised in the cfg_clk reset is taken at the first edge after it.
       do @(posedge cfg_clk); while (cfg_reset_edges != 0);
       last_c_edges = clk_edges;
-      if (access_write && access_addr == ADDR_COMMAND)
+      if (access_write && access_addr == ADDR_COMMAND) begin
         command_c_edges = clk_edges;
+        if (replay_armed && access_wdata == COMMAND_REPLAY) begin
+          replay_c_edges = clk_edges;
+          replay_running = 1'b1;
+          replay_cycles_highest = 0;
+        end
+        replay_armed = 1'b0;
+      end
       access_reset = !rst_n;
       waited = 0;
       while (!reg_ack && waited < REG_TIMEOUT_CYCLES) begin
@@ -410,6 +451,8 @@
         fail($sformatf("reg_ack for the access to 0x%04h rose %0d cfg_clk edges after C, the first access took %0d",
                        access_addr, waited, ack_edges));
       access_rdata = reg_rdata;
+      if (replay_running && !access_write && access_addr == ADDR_REPLAY_CYCLES)
+        replay_cycles_during(access_rdata);
 
       // Address and data are free once the request falls.
       @(negedge cfg_clk);
@@ -463,12 +506,12 @@
   endtask
 
   // Register snapshots
-  logic [31:0] snapshot_before [0:15];
-  logic [31:0] snapshot_after [0:15];
+  logic [31:0] snapshot_before [0:REGISTER_COUNT-1];
+  logic [31:0] snapshot_after [0:REGISTER_COUNT-1];
 
   task automatic take_snapshot(input bit after);
     logic [31:0] data;
-    for (int i = 0; i < 16; i++) begin
+    for (int i = 0; i < REGISTER_COUNT; i++) begin
       reg_read_word(16'(i * 4), data);
       if (after)
         snapshot_after[i] = data;
@@ -477,6 +520,11 @@
     end
   endtask
 
+  // REPLAY_CYCLES counts on while a replay runs, so a snapshot leaves it to the read check.
+  function automatic bit replay_moves(input int register);
+    return register == ADDR_REPLAY_CYCLES / 4 && snapshot_before[2][1:0] == STATE_REPLAY;
+  endfunction
+
   // Writes one access that must be refused, and checks that only ERROR changed
   task automatic expect_refused_body(input logic [15:0] addr, input logic [31:0] data, input string what);
     take_snapshot(1'b0);
@@ -484,8 +532,10 @@
       fail($sformatf("%s: ERROR already set before the access", what));
     reg_write_word(addr, data);
     take_snapshot(1'b1);
-    for (int i = 0; i < 16; i++) begin
-      if (i == 2) begin
+    for (int i = 0; i < REGISTER_COUNT; i++) begin
+      if (replay_moves(i)) begin
+        continue;
+      end else if (i == 2) begin
         if (snapshot_after[2] !== (snapshot_before[2] | STATUS_ERROR))
           fail($sformatf("%s: STATUS expected 0x%08h, seen 0x%08h", what,
                          snapshot_before[2] | STATUS_ERROR, snapshot_after[2]));
@@ -503,8 +553,8 @@
     take_snapshot(1'b0);
     reg_write_word(addr, data);
     take_snapshot(1'b1);
-    for (int i = 0; i < 16; i++) begin
-      if (snapshot_after[i] !== snapshot_before[i])
+    for (int i = 0; i < REGISTER_COUNT; i++) begin
+      if (!replay_moves(i) && snapshot_after[i] !== snapshot_before[i])
         fail($sformatf("%s: register 0x%04h changed from 0x%08h to 0x%08h", what, i * 4,
                        snapshot_before[i], snapshot_after[i]));
     end
@@ -569,9 +619,9 @@
   endtask
 
   task automatic check_reset_values_body(input string what);
-    reg_expect_body(ADDR_ID, 32'h0000_4400 | 32'(lanes), what);
+    reg_expect_body(ADDR_ID, ID_FIXED | 32'(lanes), what);
     reg_expect_body(ADDR_STATUS, 32'h0, what);
-    for (int addr = 'h0C; addr <= 'h3C; addr += 4)
+    for (int addr = 'h0C; addr <= ADDR_REPLAY_CYCLES; addr += 4)
       reg_expect_body(16'(addr), 32'h0, what);
   endtask
 
@@ -684,6 +734,7 @@
     status_read(status);
     if (status !== 32'h0)
       fail($sformatf("after the fill of %s: STATUS expected 0x00000000, seen 0x%08h", case_name, status));
+    reg_expect_body(ADDR_REPLAY_CYCLES, 32'(replay_cycles_known), {"REPLAY_CYCLES after the fill of ", case_name});
   endtask
 
   // Build
@@ -721,6 +772,7 @@
     if (value !== 32'(expected_cycles))
       fail($sformatf("BUILD_CYCLES of %s: expected %0d + D %0d = %0d, seen %0d", case_name,
                      expected_cycles - BUILD_PIPELINE_CYCLES, BUILD_PIPELINE_CYCLES, expected_cycles, value));
+    reg_expect_body(ADDR_REPLAY_CYCLES, 32'(replay_cycles_known), {"REPLAY_CYCLES after the build of ", case_name});
   endtask
 
   // List words through LIST_INDEX and LIST_DATA0..3
@@ -788,6 +840,7 @@
     latency_pending = expected_replay_pairs > 0;
     plan_stalls();
     expect_pairs = 1'b1;
+    replay_armed = 1'b1;
   endtask
 
   task automatic check_lane_counts(input string what);
@@ -799,8 +852,18 @@
     end
   endtask
 
+  // Return to IDLE at T + 2, or at E3 + 5 for a list of END alone
+  function automatic int replay_cycles_expected();
+    int cycles;
+    if (expected_replay_pairs == 0)
+      return REPLAY_CYCLES_EMPTY;
+    cycles = last_handshake_edge + 2 - (replay_c_edges + 3);
+    return cycles > REPLAY_CYCLES_MAX ? REPLAY_CYCLES_MAX : cycles;
+  endfunction
+
   task automatic wait_replay_done_body(input string what);
     logic [31:0] status;
+    logic [31:0] cycles;
     int polls;
     polls = 0;
     do begin
@@ -808,11 +871,22 @@
       polls++;
       if (status[1:0] != STATE_REPLAY && status[1:0] != STATE_IDLE)
         fail($sformatf("%s: STATUS 0x%08h shows state %0d", what, status, status[1:0]));
+      if (status[1:0] == STATE_REPLAY)
+        reg_read_word(ADDR_REPLAY_CYCLES, cycles);
     end while (status[1:0] == STATE_REPLAY && polls < 3000);
     if (status !== STATUS_LIST_VALID)
       fail($sformatf("%s: STATUS after the replay expected 0x%08h, seen 0x%08h", what, STATUS_LIST_VALID, status));
     check_lane_counts(what);
     reg_expect_body(ADDR_REPLAY_PAIRS, 32'(expected_replay_pairs), {what, ": REPLAY_PAIRS"});
+
+    reg_read_word(ADDR_REPLAY_CYCLES, cycles);
+    if (!replay_running)
+      fail($sformatf("%s: no REPLAY write seen after arm_pairs", what));
+    else if (cycles !== 32'(replay_cycles_expected()))
+      fail($sformatf("%s: REPLAY_CYCLES expected %0d (E3 at edge %0d, last pair at %0d), seen %0d", what,
+                     replay_cycles_expected(), replay_c_edges + 3, last_handshake_edge, cycles));
+    replay_running = 1'b0;
+    replay_cycles_known = replay_cycles_expected();
     repeat (8) @(posedge clk);
     expect_pairs = 1'b0;
     latency_pending = 1'b0;
@@ -1038,7 +1112,9 @@
   // R4: rst_n alone mid-fill and mid-replay
   task automatic test_port_resets();
     logic [31:0] status;
+    logic [31:0] cycles;
     int beats_before;
+    int release_edges;
 
     // Mid-fill, with fill_valid held high through the reset
     load_case("random_a");
@@ -1087,12 +1163,27 @@
     status_read(status);
     if (status[1:0] != STATE_REPLAY)
       fail($sformatf("stalled replay: STATUS 0x%08h, expected state REPLAY", status));
+    reg_read_word(ADDR_REPLAY_CYCLES, cycles);
+    note($sformatf("stalled replay: REPLAY_CYCLES %0d before rst_n", cycles));
+
+    // A read made during the reset is served at R + 1, the first edge after the release edge R.
     @(negedge clk);
     expect_pairs = 1'b0;
     rst_n = 1'b0;
-    repeat (12) @(posedge clk);
-    @(negedge clk);
-    rst_n = 1'b1;
+    fork
+      reg_read_word(ADDR_REPLAY_CYCLES, cycles);
+      begin
+        repeat (16) @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+        release_edges = clk_edges + 2;
+      end
+    join
+    if (last_c_edges + 3 > release_edges + 1)
+      fail($sformatf("REPLAY_CYCLES read across rst_n: served at edge %0d, after R + 1 = %0d", last_c_edges + 3,
+                     release_edges + 1));
+    if (cycles !== 32'h0)
+      fail($sformatf("REPLAY_CYCLES read at R + 1 after rst_n mid-replay: expected 0, seen %0d", cycles));
     repeat (40) @(posedge clk);
     ready_mode[1] = READY_ALWAYS;
     check_reset_values("after rst_n mid-replay");
@@ -1229,6 +1320,10 @@
                        served_first ? "before" : "after", status[4]));
       if (!served_first && !unsure && replay_total != 0)
         fail($sformatf("REPLAY served after rst_n sent %0d pairs", replay_total));
+
+      // Stopped by the reset or refused after it, so the count is 0 either way.
+      replay_running = 1'b0;
+      reg_expect(ADDR_REPLAY_CYCLES, 32'h0, $sformatf("REPLAY_CYCLES after REPLAY across rst_n at %.1f ns", offsets[i]));
       clear_error();
       reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n and W1C");
     end
@@ -1302,6 +1397,23 @@
       wait_replay_done($sformatf("REPLAY across cfg_rst_n at %.1f ns", offsets[i]));
     end
 
+    // Mid-replay, with pair2 stalled: a read of REPLAY_CYCLES across the reset, then a reset alone
+    ready_mode[2] = READY_NEVER;
+    arm_pairs();
+    latency_pending = 1'b0;
+    reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
+    repeat (60) @(posedge clk);
+    fork
+      reg_read_word(ADDR_REPLAY_CYCLES, data);
+      pulse_cfg_reset(5.5, 3);
+    join
+    note($sformatf("stalled replay: REPLAY_CYCLES %0d across cfg_rst_n", data));
+    repeat (30) @(posedge clk);
+    pulse_cfg_reset(0.0, 4);
+    repeat (30) @(posedge clk);
+    ready_mode[2] = READY_ALWAYS;
+    wait_replay_done("REPLAY with cfg_rst_n while pair2 is stalled");
+
     // Accesses in the first cycle after the reset ends
     pulse_cfg_reset(0.0, 3);
     arm_pairs();
@@ -1373,7 +1485,8 @@
     expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD with HOME_COUNT above ATOM_COUNT");
     reg_write_word(ADDR_HOME_COUNT, 32'd0);
     expect_refused(ADDR_COMMAND, COMMAND_BUILD, "BUILD with HOME_COUNT 0");
-    expect_ignored(16'h0040, 32'hFFFF_FFFF, "write to unmapped 0x0040");
+    expect_ignored(ADDR_REPLAY_CYCLES, 32'hFFFF_FFFF, "write to REPLAY_CYCLES");
+    expect_ignored(16'h0044, 32'hFFFF_FFFF, "write to unmapped 0x0044");
     expect_ignored(16'h800C, 32'h0000_0123, "write to unmapped 0x800C");
     expect_ignored(16'h1010, 32'h0000_0005, "write to unmapped 0x1010");
     expect_ignored(ADDR_ID, 32'hFFFF_FFFF, "write to ID");
@@ -1383,7 +1496,8 @@
     expect_ignored(ADDR_REPLAY_PAIRS, 32'h0000_0099, "write to REPLAY_PAIRS");
     expect_ignored(ADDR_LIST_DATA0 + 16'h8, 32'hFFFF_FFFF, "write to LIST_DATA2");
     expect_ignored(ADDR_STATUS, 32'h0000_000F, "STATUS write without bit 4");
-    reg_expect(16'h0040, 32'h0, "unmapped 0x0040");
+    reg_expect(ADDR_REPLAY_CYCLES, 32'h0, "REPLAY_CYCLES before any replay");
+    reg_expect(16'h0044, 32'h0, "unmapped 0x0044");
     reg_expect(16'h8008, 32'h0, "unmapped 0x8008");
     reg_expect(16'h100C, 32'h0, "unmapped 0x100C");
     reg_expect(16'hFFFC, 32'h0, "unmapped 0xFFFC");
@@ -1454,9 +1568,19 @@
     expect_refused(ADDR_COMMAND, 32'd7, "COMMAND 7 in REPLAY");
     expect_refused(ADDR_ATOM_COUNT, 32'd9, "ATOM_COUNT write in REPLAY");
     expect_refused(ADDR_LIST_INDEX, 32'd1, "LIST_INDEX write in REPLAY");
+    reg_write_word(ADDR_REPLAY_CYCLES, 32'h0);
+    reg_expect(ADDR_STATUS, STATUS_LIST_VALID | 32'(STATE_REPLAY), "STATUS after a REPLAY_CYCLES write in REPLAY");
     ready_mode[0] = READY_ALWAYS;
     wait_replay_done("r1_groups stalled replay");
 
+    // REPLAY_CYCLES now holds a count, so a write of 0 must leave it and the addresses one bit away read 0.
+    expect_ignored(ADDR_REPLAY_CYCLES, 32'h0, "write of 0 to REPLAY_CYCLES");
+    for (int address_bit = 0; address_bit < 16; address_bit++) begin
+      if ((ADDR_REPLAY_CYCLES ^ (16'h1 << address_bit)) != ADDR_ID)
+        reg_expect(ADDR_REPLAY_CYCLES ^ (16'h1 << address_bit), 32'h0,
+                   $sformatf("unmapped 0x%04h", ADDR_REPLAY_CYCLES ^ (16'h1 << address_bit)));
+    end
+
     // FILL ends the list
     fill_case(1'b0, 0);
     expect_refused(ADDR_COMMAND, COMMAND_REPLAY, "REPLAY after a FILL");
@@ -1509,9 +1633,37 @@
     set_ready_all(READY_ALWAYS, 100);
   endtask
 
-  // Watchdog
+  // REPLAY_CYCLES held at 0x1FFFFF while pair0 stays stalled past it, then restarted by the next REPLAY.
+  // The case is small, so nearly all of the run is the stall itself.
+  task automatic test_saturation();
+    logic [31:0] cycles;
+    set_ready_all(READY_ALWAYS, 100);
+    run_case("a3_single_pair_group", 1'b0, 0, 1'b0);
+
+    ready_mode[0] = READY_NEVER;
+    arm_pairs();
+    latency_pending = 1'b0;
+    reg_write_word(ADDR_COMMAND, COMMAND_REPLAY);
+    reg_read_word(ADDR_REPLAY_CYCLES, cycles);
+    wait (clk_edges >= replay_c_edges + 3 + REPLAY_CYCLES_MAX - 200);
+    reg_read_word(ADDR_REPLAY_CYCLES, cycles);
+    note($sformatf("stalled replay: REPLAY_CYCLES 0x%06h near the limit", cycles));
+    wait (clk_edges >= replay_c_edges + 3 + REPLAY_CYCLES_MAX + 100);
+    reg_read_word(ADDR_REPLAY_CYCLES, cycles);
+    note($sformatf("stalled replay: REPLAY_CYCLES 0x%06h past the limit", cycles));
+    reg_expect(ADDR_STATUS, STATUS_LIST_VALID | 32'(STATE_REPLAY), "STATUS in the long stalled REPLAY");
+    ready_mode[0] = READY_ALWAYS;
+    wait_replay_done("replay with pair0 stalled past the REPLAY_CYCLES limit");
+    note($sformatf("stalled replay: %0d cycles from E3 to the return to IDLE", last_handshake_edge + 2 - replay_c_edges - 3));
+
+    replay_case("replay after a saturated one");
+  endtask
+
+  // Watchdog, longer for the saturation run
   initial begin
     #400000;
+    if (test_name == "saturation")
+      #2200000;
     fail("watchdog expired");
     $display("BENCH FAIL");
     $finish;
@@ -1537,8 +1689,8 @@
     checks_on = 1'b1;
     reg_read_word(ADDR_ID, id);
     lanes = id[7:0];
-    if (id[31:8] !== 24'h000044 || id[7:0] == 8'h0)
-      fail($sformatf("ID 0x%08h, expected 0x000044nn", id));
+    if (id[31:8] !== ID_FIXED[31:8] || id[7:0] == 8'h0)
+      fail($sformatf("ID 0x%08h, expected 0x%06hnn", id, ID_FIXED[31:8]));
 
     case (test_name)
       "workload": test_workload();
@@ -1550,11 +1702,13 @@
       "errors": test_errors();
       "edges": test_edges();
       "random": test_random();
+      "saturation": test_saturation();
       "case": test_one_case();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     repeat (20) @(posedge clk);
+    note($sformatf("%0d reads of REPLAY_CYCLES checked against their replay", replay_cycles_reads));
     $display("FIGURE cycles %0d", clk_edges);
     if (errors == 0) begin
       $display("BENCH PASS");
--- a/tb/xcheck_tb.v
+++ b/tb/xcheck_tb.v
@@ -10,7 +10,7 @@
   localparam RUN_CLK_CYCLES = 400;
   localparam ACK_TIMEOUT = 20;
   localparam REPORT_LIMIT = 10;
-  localparam [31:0] ID_VALUE = 32'h00004406;
+  localparam [31:0] ID_VALUE = 32'h00014406;
 
   reg clk;
   reg cfg_clk;
@@ -175,6 +175,7 @@
     repeat (20) @(posedge cfg_clk);
     read_register(16'h0000, ID_VALUE, 1'b1);
     read_register(16'h0008, 32'd0, 1'b0);
+    read_register(16'h0040, 32'd0, 1'b1);
     @(negedge clk);
     pair_ready = 1'b1;
     read_register(16'h0000, ID_VALUE, 1'b1);

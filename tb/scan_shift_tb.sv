// Scan shift through every chain of the stitched netlist
`default_nettype none

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAIN_CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_BITS = 1024;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  wire fill_ready;
  wire pair0_valid;
  wire pair1_valid;
  wire pair2_valid;
  wire pair3_valid;
  wire [119:0] pair0_data;
  wire [119:0] pair1_data;
  wire [119:0] pair2_data;
  wire [119:0] pair3_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  cuprite_ple dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_data   (128'd0),
    .pair0_valid (pair0_valid),
    .pair0_ready (1'b0),
    .pair0_data  (pair0_data),
    .pair1_valid (pair1_valid),
    .pair1_ready (1'b0),
    .pair1_data  (pair1_data),
    .pair2_valid (pair2_valid),
    .pair2_ready (1'b0),
    .pair2_data  (pair2_data),
    .pair3_valid (pair3_valid),
    .pair3_ready (1'b0),
    .pair3_data  (pair3_data),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift clocks at 100 MHz, cfg_clk offset so the domains stay apart
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #3;
    forever #(HALF_PERIOD) cfg_clk = ~cfg_clk;
  end

  int length [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  bit observed [CHAINS][MAX_BITS];
  int cycles;

  // The bit driven before edge t is seen at scan_out after edge t + length.
  task automatic shift_chains(input int first, input int last, input bit config_clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (config_clock) begin
        @(negedge cfg_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = first; chain <= last; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // delay and inversion at which the tail of the output matches the pattern
  function automatic string diagnose(input int chain);
    for (int delay = 0; delay < cycles - 16; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] != (pattern[chain][cycle - delay] ^ invert[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          return $sformatf("pattern seen after %0d edges, inverted %0d", delay, invert);
        end
      end
    end
    return "pattern not seen at any delay";
  endfunction

  initial begin
    int longest;
    int failures;
    int seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("no +length%0d given", chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      longest = longest > length[chain] ? longest : length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_BITS) begin
      $display("chains of %0d flops are longer than the bench holds", longest);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    // both resets, then shift with the resets released
    repeat (8) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    fork
      shift_chains(0, MAIN_CHAINS - 1, 1'b0);
      shift_chains(MAIN_CHAINS, CHAINS - 1, 1'b1);
    join

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      bit invert;
      mismatches = 0;
      invert = 1'(length[chain] % 2);
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] != (pattern[chain][cycle - length[chain]] ^ invert)) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d: %0d flops, %0d bits checked, inverted %0d", chain, length[chain],
                 cycles - length[chain], invert);
      end else begin
        failures++;
        $display("chain %2d: %0d flops expected, %0d of %0d bits wrong, %s", chain, length[chain],
                 mismatches, cycles - length[chain], diagnose(chain));
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
  end

endmodule

`default_nettype wire

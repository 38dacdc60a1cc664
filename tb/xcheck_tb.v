// Four-state check that no control output is unknown after reset
`timescale 1ns / 1ps
`default_nettype none

module xcheck_tb;

  localparam CLK_HALF = 0.4705;
  localparam CFG_HALF = 2.5;
  localparam RESET_CFG_CYCLES = 10;
  localparam RUN_CLK_CYCLES = 400;
  localparam ACK_TIMEOUT = 20;
  localparam REPORT_LIMIT = 10;
  localparam [31:0] ID_VALUE = 32'h00004406;

  reg clk;
  reg cfg_clk;
  reg rst_n;
  reg cfg_rst_n;
  reg reg_req;
  reg reg_write;
  reg [15:0] reg_addr;
  reg [31:0] reg_wdata;
  reg pair_ready;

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
  wire [16:0] scan_out;

  cuprite_ple dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_data   (128'd0),
    .pair0_valid (pair0_valid),
    .pair0_ready (pair_ready),
    .pair0_data  (pair0_data),
    .pair1_valid (pair1_valid),
    .pair1_ready (pair_ready),
    .pair1_data  (pair1_data),
    .pair2_valid (pair2_valid),
    .pair2_ready (pair_ready),
    .pair2_data  (pair2_data),
    .pair3_valid (pair3_valid),
    .pair3_ready (pair_ready),
    .pair3_data  (pair3_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #0.3;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // control outputs, sampled just after every edge of either clock
  wire [22:0] control = {fill_ready, pair0_valid, pair1_valid, pair2_valid, pair3_valid, reg_ack, scan_out};
  reg checking;
  integer samples;
  integer unknown;
  integer errors;

  task sample;
    begin
      #0.01;
      if (checking) begin
        samples = samples + 1;
        if (^control === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= REPORT_LIMIT) begin
            $display("%0.3f ns: fill_ready %b pair_valid %b%b%b%b reg_ack %b scan_out %b", $realtime, fill_ready,
                     pair0_valid, pair1_valid, pair2_valid, pair3_valid, reg_ack, scan_out);
          end
        end
      end
    end
  endtask

  always @(clk) sample;
  always @(cfg_clk) sample;

  // register read through the handshake
  task read_register;
    input [15:0] address;
    input [31:0] expected;
    input check_value;
    integer wait_cycles;
    begin
      @(negedge cfg_clk);
      reg_write = 1'b0;
      reg_addr = address;
      reg_wdata = 32'd0;
      reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("read of 0x%h: no acknowledge within %0d cfg_clk cycles", address, ACK_TIMEOUT);
        errors = errors + 1;
      end else if (^reg_rdata === 1'bx) begin
        $display("read of 0x%h: data %h unknown", address, reg_rdata);
        errors = errors + 1;
      end else if (check_value && reg_rdata !== expected) begin
        $display("read of 0x%h: data %h, %h expected", address, reg_rdata, expected);
        errors = errors + 1;
      end else begin
        $display("read of 0x%h: data %h", address, reg_rdata);
      end
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("read of 0x%h: acknowledge still high %0d cfg_clk cycles after the request fell", address, ACK_TIMEOUT);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    checking = 1'b0;
    samples = 0;
    unknown = 0;
    errors = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    pair_ready = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // both resets with both clocks running
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (RESET_CFG_CYCLES - 2) @(posedge cfg_clk);
    #1.7;
    rst_n = 1'b1;
    #2.1;
    cfg_rst_n = 1'b1;

    // register reads with the pair lanes stalled, then idle with them ready
    repeat (20) @(posedge cfg_clk);
    read_register(16'h0000, ID_VALUE, 1'b1);
    read_register(16'h0008, 32'd0, 1'b0);
    @(negedge clk);
    pair_ready = 1'b1;
    read_register(16'h0000, ID_VALUE, 1'b1);
    repeat (RUN_CLK_CYCLES) @(posedge clk);

    $display("%0d samples of %0d control outputs, %0d unknown, %0d register errors", samples, 23, unknown, errors);
    if (samples > 0 && unknown == 0 && errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

`default_nettype wire

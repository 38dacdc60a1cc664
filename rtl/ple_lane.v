// Filter lane, one home atom against the broadcast atom each cycle.
// The shadow register takes the next group's home atom from the trunk during
// the current sweep, and the home register takes it over as the next sweep
// reaches the trunk. Three stages follow the trunk: magnitudes, axis limits
// and squares, then the sum against THRESHOLD, which gives the pass bit.
`default_nettype none

module ple_lane #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        build_active,

  // trunk
  input  wire        home_load,
  input  wire        trunk_valid,
  input  wire [63:0] trunk_atom,
  input  wire [9:0]  trunk_base,
  input  wire [10:0] trunk_offset,
  input  wire        trunk_home,
  input  wire        trunk_prepass,

  // configuration
  input  wire [10:0] home_count,
  input  wire [12:0] rcut_skin,
  input  wire [23:0] threshold,

  // compactor
  output reg         pass
);

  localparam [10:0] LANE_OFFSET = LANE[10:0];

  wire        gate_enable;
  wire        lane_clk;

  reg  [63:0] shadow_atom;
  reg  [63:0] home_atom;
  wire        capture;
  wire [63:0] next_home;

  wire [10:0] home_slot;
  wire        home_valid;
  wire        home_first;
  wire        keep;
  wire [47:0] magnitude;

  reg  [38:0] distance;
  reg  [2:0]  far;
  reg         candidate_distance;

  wire [2:0]  outside;
  wire [65:0] square;

  reg  [65:0] square_held;
  reg         candidate_square;

  wire [23:0] square_x;
  wire [23:0] square_y;
  wire [23:0] square_z;
  wire [23:0] partial_sum;
  wire [23:0] partial_carry;
  wire [23:0] total;

  // clock gate
  assign gate_enable = build_active | reset;

  ple_clock_gate lane_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // shadow and home atoms
  assign capture = trunk_valid & trunk_home & (trunk_offset == LANE_OFFSET);

  // The last capture of a group can fall in the cycle that loads the home
  // register, so the trunk atom then bypasses the shadow.
  assign next_home = capture ? trunk_atom : shadow_atom;

  always @(posedge lane_clk) begin
    if (capture) begin
      shadow_atom <= trunk_atom;
    end
    if (home_load) begin
      home_atom <= next_home;
    end
  end

  // home slot and half shell
  assign home_slot = {1'b0, trunk_base} + LANE_OFFSET;
  assign home_valid = home_slot < home_count;
  assign home_first = home_atom[63:48] < trunk_atom[63:48];
  assign keep = ~trunk_home | home_first;

  // modular differences and magnitudes
  genvar axis;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : difference
      wire [15:0] forward;
      wire [15:0] backward;

      assign forward = trunk_atom[16*axis +: 16] - home_atom[16*axis +: 16];
      assign backward = home_atom[16*axis +: 16] - trunk_atom[16*axis +: 16];
      assign magnitude[16*axis +: 16] = forward[15] ? backward : forward;
    end
  endgenerate

  always @(posedge lane_clk) begin
    if (reset) begin
      candidate_distance <= 1'b0;
    end else begin
      candidate_distance <= trunk_valid & ~trunk_prepass & home_valid & keep;
    end
    distance <= {magnitude[44:32], magnitude[28:16], magnitude[12:0]};
    far <= {|magnitude[47:45], |magnitude[31:29], |magnitude[15:13]};
  end

  // axis limits and squares
  // Each square of bits 12 to 2 is built from its folded partial products,
  // which pack into six rows, and three carry-save levels reduce them to two
  // rows ahead of one carry-propagate adder.
  genvar row;
  genvar column;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : squarer
      wire [10:0]  root;
      wire [241:0] rows;
      wire [21:0]  row_a;
      wire [21:0]  row_b;
      wire [21:0]  row_c;
      wire [21:0]  row_d;
      wire [21:0]  row_e;
      wire [21:0]  row_f;
      wire [21:0]  sum_abc;
      wire [21:0]  carry_abc;
      wire [21:0]  sum_def;
      wire [21:0]  carry_def;
      wire [21:0]  sum_first;
      wire [21:0]  carry_first;
      wire [21:0]  sum_second;
      wire [21:0]  carry_second;

      assign root = distance[13*axis+2 +: 11];
      assign outside[axis] = far[axis] | (distance[13*axis +: 13] > rcut_skin);

      // partial products, row i holding root[i] times the bits from i upward
      for (row = 0; row < 11; row = row + 1) begin : product
        for (column = 0; column < 22; column = column + 1) begin : bit_position
          if (column == 2 * row) begin : square_term
            assign rows[22*row + column] = root[row];
          end else if (column > 2 * row + 1 && column <= row + 11) begin : product_term
            assign rows[22*row + column] = root[row] & root[column - row - 1];
          end else begin : no_term
            assign rows[22*row + column] = 1'b0;
          end
        end
      end

      // row i and row i+6 never overlap
      assign row_a = rows[0 +: 22] | rows[132 +: 22];
      assign row_b = rows[22 +: 22] | rows[154 +: 22];
      assign row_c = rows[44 +: 22] | rows[176 +: 22];
      assign row_d = rows[66 +: 22] | rows[198 +: 22];
      assign row_e = rows[88 +: 22] | rows[220 +: 22];
      assign row_f = rows[110 +: 22];

      // carry-save reduction
      assign sum_abc = row_a ^ row_b ^ row_c;
      assign carry_abc = {(row_a[20:0] & row_b[20:0]) | (row_a[20:0] & row_c[20:0]) | (row_b[20:0] & row_c[20:0]), 1'b0};
      assign sum_def = row_d ^ row_e ^ row_f;
      assign carry_def = {(row_d[20:0] & row_e[20:0]) | (row_d[20:0] & row_f[20:0]) | (row_e[20:0] & row_f[20:0]), 1'b0};
      assign sum_first = sum_abc ^ carry_abc ^ sum_def;
      assign carry_first = {(sum_abc[20:0] & carry_abc[20:0]) | (sum_abc[20:0] & sum_def[20:0]) | (carry_abc[20:0] & sum_def[20:0]), 1'b0};
      assign sum_second = sum_first ^ carry_first ^ carry_def;
      assign carry_second = {(sum_first[20:0] & carry_first[20:0]) | (sum_first[20:0] & carry_def[20:0]) | (carry_first[20:0] & carry_def[20:0]), 1'b0};
      assign square[22*axis +: 22] = sum_second + carry_second;
    end
  endgenerate

  always @(posedge lane_clk) begin
    if (reset) begin
      candidate_square <= 1'b0;
    end else begin
      candidate_square <= candidate_distance & ~(|outside);
    end
    square_held <= square;
  end

  // sum and compare
  assign square_x = {2'b00, square_held[21:0]};
  assign square_y = {2'b00, square_held[43:22]};
  assign square_z = {2'b00, square_held[65:44]};
  assign partial_sum = square_x ^ square_y ^ square_z;
  assign partial_carry = {(square_x[22:0] & square_y[22:0]) | (square_x[22:0] & square_z[22:0]) | (square_y[22:0] & square_z[22:0]), 1'b0};
  assign total = partial_sum + partial_carry;

  always @(posedge lane_clk) begin
    if (reset) begin
      pass <= 1'b0;
    end else begin
      pass <= candidate_square & (total <= threshold);
    end
  end

endmodule

`default_nettype wire

// Survivor compactor, packing each broadcast's survivors into list words.
// A broadcast with survivors appends a GROUP entry on the first surviving
// cycle of its group, a NEIGHBOR entry and one HOME entry per passing lane.
// The pointer stage advances the entry pointer and checks the room left in a
// single cycle, and the scatter stage behind it places the entries and
// registers up to two completed words, which always go to different buffers.
`default_nettype none

module ple_compactor #(
  parameter LANES = 8
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             build_active,

  // trunk side information
  input  wire             trunk_valid,
  input  wire [9:0]       trunk_slot,
  input  wire [9:0]       trunk_base,
  input  wire             trunk_sweep_first,
  input  wire             trunk_last,

  // lanes
  input  wire [LANES-1:0] lane_pass,

  // list buffer writes
  output reg  [1:0]       list_we,
  output reg  [7:0]       list_waddr0,
  output reg  [7:0]       list_waddr1,
  output reg  [127:0]     list_wdata0,
  output reg  [127:0]     list_wdata1,

  // results
  output reg              build_done,
  output reg  [12:0]      list_length,
  output reg  [20:0]      pair_count,
  output reg              overflow,
  output reg  [9:0]       first_group
);

  // Entries a list may hold ahead of its END
  localparam [12:0] ROOM_BEFORE_END = 13'd5119;

  localparam [11:0] END_ENTRY = 12'hC00;

  // Entries from the word start to the last one a cycle can write
  localparam RELATIVE = LANES + 2;

  reg                  build_active_last;
  wire                 build_start;

  reg                  delay1_valid;
  reg  [9:0]           delay1_slot;
  reg  [9:0]           delay1_base;
  reg                  delay1_sweep_first;
  reg                  delay1_last;
  reg                  delay2_valid;
  reg  [9:0]           delay2_slot;
  reg  [9:0]           delay2_base;
  reg                  delay2_sweep_first;
  reg                  delay2_last;
  reg                  side_valid;
  reg  [9:0]           side_slot;
  reg  [9:0]           side_base;
  reg                  side_sweep_first;
  reg                  side_last;

  reg  [9:0]           pointer;
  wire [3:0]           pointer_number;
  reg  [12:0]          room;
  reg  [3:0]           accepted_count;
  reg                  group_seen;
  reg                  group_written;
  reg                  end_pending;

  wire                 any_pass;
  wire                 first_pass;
  wire [3:0]           pass_count;
  wire [155:0]         sort_stages;
  wire [11:0]          at_least;
  wire [12:0]          exactly;
  reg  [3:0]           entry_count;
  reg                  wrap_once;
  reg                  wrap_twice;
  reg  [9:0]           pointer_next;
  wire [3:0]           pointer_next_number;
  wire [12:0]          room_now;
  wire [15:0]          at_least_padded;
  wire                 fits;
  wire                 accept;
  wire                 overflowing;

  wire [4*LANES-1:0]   lanes_below;
  wire [4*LANES-1:0]   survivor_lane;
  wire [LANES-1:0]     survivor_valid;

  reg                  scatter_write;
  reg                  scatter_close;
  reg                  scatter_first;
  reg                  scatter_full;
  reg                  scatter_second;
  reg  [3:0]           scatter_start;
  reg  [3:0]           scatter_fill;
  reg  [9:0]           scatter_slot;
  reg  [9:0]           scatter_base;
  reg  [4*LANES-1:0]   scatter_lane;
  reg  [LANES-1:0]     scatter_survivor;
  reg  [3:0]           scatter_pairs;

  wire [12*LANES-1:0]  home_entries;
  wire [11:0]          head_entry;
  wire [12*RELATIVE-1:0] relative;
  wire [251:0]         shift_none;
  wire [251:0]         shift_one;
  wire [251:0]         shift_two;
  wire [251:0]         shift_four;
  wire [251:0]         window;
  wire [119:0]         merged;
  wire [3:0]           first_count;
  wire [127:0]         first_data;
  wire [127:0]         second_data;
  wire                 write_first;
  wire                 write_second;

  reg  [119:0]         word_entries;
  reg  [8:0]           word_number;
  wire [7:0]           address_after;

  reg                  finish_scatter;
  reg                  finish_write;

  // build start
  always @(posedge clk) begin
    if (reset) begin
      build_active_last <= 1'b0;
    end else begin
      build_active_last <= build_active;
    end
  end

  assign build_start = build_active & ~build_active_last;

  // side information, delayed to meet the pass bits of the three lane stages
  always @(posedge clk) begin
    if (reset) begin
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      delay1_valid <= trunk_valid;
      delay2_valid <= delay1_valid;
      side_valid <= delay2_valid;
    end
    delay1_slot <= trunk_slot;
    delay1_base <= trunk_base;
    delay1_sweep_first <= trunk_sweep_first;
    delay1_last <= trunk_last;
    delay2_slot <= delay1_slot;
    delay2_base <= delay1_base;
    delay2_sweep_first <= delay1_sweep_first;
    delay2_last <= delay1_last;
    side_slot <= delay2_slot;
    side_base <= delay2_base;
    side_sweep_first <= delay2_sweep_first;
    side_last <= delay2_last;
  end

  // survivor count
  assign pass_count = count_ones({{(12 - LANES){1'b0}}, lane_pass});
  assign any_pass = |lane_pass;
  assign first_pass = any_pass & (side_sweep_first | ~group_written);

  // entry count as a thermometer code
  // The count of the cycle's entries is sorted out of its bits by an odd-even
  // transposition network of AND and OR gates, and the one-hot pointer moves
  // by the sorted count. Adder cells would make this loop a carry chain.
  assign sort_stages[11:0] = end_pending ? 12'd1 : {{(10 - LANES){1'b0}}, first_pass, any_pass, lane_pass};

  genvar stage;
  genvar place;
  generate
    for (stage = 1; stage < 13; stage = stage + 1) begin : sort
      for (place = 0; place < 12; place = place + 1) begin : exchange
        if ((place % 2 == (stage - 1) % 2) && (place < 11)) begin : upper
          assign sort_stages[12*stage + place] = sort_stages[12*(stage-1) + place] | sort_stages[12*(stage-1) + place + 1];
        end else if ((place % 2 != (stage - 1) % 2) && (place > 0)) begin : lower
          assign sort_stages[12*stage + place] = sort_stages[12*(stage-1) + place] & sort_stages[12*(stage-1) + place - 1];
        end else begin : pass_through
          assign sort_stages[12*stage + place] = sort_stages[12*(stage-1) + place];
        end
      end
    end
  endgenerate

  assign at_least = sort_stages[155:144];
  assign exactly = {at_least[11], at_least[10:0] & ~at_least[11:1], ~at_least[0]};

  // pointer advance and wrap
  integer start;
  integer count;

  always @(*) begin
    pointer_next = 10'd0;
    wrap_once = 1'b0;
    wrap_twice = 1'b0;
    entry_count = 4'd0;
    for (count = 0; count < 13; count = count + 1) begin
      if (exactly[count]) begin
        entry_count = entry_count | count[3:0];
      end
    end
    for (start = 0; start < 10; start = start + 1) begin
      for (count = 0; count < 13; count = count + 1) begin
        if (pointer[start] & exactly[count]) begin
          pointer_next[(start + count) % 10] = 1'b1;
        end
      end
      if (pointer[start] & at_least[9 - start]) begin
        wrap_once = 1'b1;
      end
      if (start >= 8) begin
        if (pointer[start] & at_least[19 - start]) begin
          wrap_twice = 1'b1;
        end
      end
    end
  end

  assign pointer_number = encode(pointer[9:1]);
  assign pointer_next_number = encode(pointer_next[9:1]);

  // room check
  // The room register lags one cycle behind the entries, which keeps the
  // 13-bit subtract out of the single-cycle loop. The END entry is never
  // checked, because every accepted cycle leaves room for it.
  assign room_now = room - {9'd0, accepted_count};
  assign at_least_padded = {4'd0, at_least};
  assign fits = (room_now[12:4] != 9'd0) | ~at_least_padded[room_now[3:0]];
  assign accept = ~overflow & (end_pending | (fits & at_least[0]));
  assign overflowing = ~overflow & ~end_pending & at_least[0] & ~fits;

  always @(posedge clk) begin
    if (reset | build_start) begin
      pointer <= 10'd1;
      room <= ROOM_BEFORE_END;
      accepted_count <= 4'd0;
      list_length <= 13'd0;
      overflow <= 1'b0;
      first_group <= 10'd0;
      group_seen <= 1'b0;
      group_written <= 1'b0;
    end else begin
      if (accept) begin
        pointer <= pointer_next;
      end
      accepted_count <= accept ? entry_count : 4'd0;
      room <= room - {9'd0, accepted_count};
      list_length <= list_length + {9'd0, accepted_count};
      if (overflowing) begin
        overflow <= 1'b1;
      end
      if (accept & first_pass & ~group_seen) begin
        first_group <= side_base;
        group_seen <= 1'b1;
      end
      if (side_valid) begin
        group_written <= any_pass | (group_written & ~side_sweep_first);
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= side_valid & side_last;
    end
  end

  // survivor order
  // Survivor j is the passing lane with j passing lanes below it.
  genvar index;
  genvar candidate;
  generate
    for (index = 0; index < LANES; index = index + 1) begin : below
      wire [11:0] lower;

      if (index == 0) begin : first_lane
        assign lower = 12'd0;
      end else begin : other_lane
        assign lower = {{(12 - index){1'b0}}, lane_pass[index-1:0]};
      end

      assign lanes_below[4*index +: 4] = count_ones(lower);
    end

    for (index = 0; index < LANES; index = index + 1) begin : survivor
      localparam [3:0] RANK = index;
      wire [LANES-1:0] hit;
      wire [4*LANES-1:0] number;

      for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin : choice
        localparam [3:0] LANE_NUMBER = candidate;
        if (candidate >= index) begin : possible
          assign hit[candidate] = lane_pass[candidate] & (lanes_below[4*candidate +: 4] == RANK);
        end else begin : impossible
          assign hit[candidate] = 1'b0;
        end
        assign number[4*candidate +: 4] = {4{hit[candidate]}} & LANE_NUMBER;
      end

      assign survivor_valid[index] = |hit;
      assign survivor_lane[4*index +: 4] = number_or(number);
    end
  endgenerate

  // Twelve-input population count as a carry-save tree, so that synthesis
  // keeps it balanced instead of chaining incrementers.
  function [3:0] count_ones;
    input [11:0] bits;
    reg   [3:0]  sum_one;
    reg   [3:0]  carry_one;
    reg          sum_two;
    reg          carry_two;
    reg          carry_three;
    reg          sum_four;
    reg          sum_five;
    reg          carry_four;
    reg          carry_five;
    reg          carry_six;
    integer      group;
    begin
      for (group = 0; group < 4; group = group + 1) begin
        sum_one[group] = bits[3*group] ^ bits[3*group+1] ^ bits[3*group+2];
        carry_one[group] = (bits[3*group] & bits[3*group+1]) | (bits[3*group] & bits[3*group+2]) | (bits[3*group+1] & bits[3*group+2]);
      end
      sum_two = sum_one[0] ^ sum_one[1] ^ sum_one[2];
      carry_two = (sum_one[0] & sum_one[1]) | (sum_one[0] & sum_one[2]) | (sum_one[1] & sum_one[2]);
      carry_three = sum_two & sum_one[3];
      sum_four = carry_one[0] ^ carry_one[1] ^ carry_one[2];
      carry_four = (carry_one[0] & carry_one[1]) | (carry_one[0] & carry_one[2]) | (carry_one[1] & carry_one[2]);
      sum_five = carry_one[3] ^ carry_two ^ carry_three;
      carry_five = (carry_one[3] & carry_two) | (carry_one[3] & carry_three) | (carry_two & carry_three);
      carry_six = sum_four & sum_five;
      count_ones[0] = sum_two ^ sum_one[3];
      count_ones[1] = sum_four ^ sum_five;
      count_ones[2] = carry_four ^ carry_five ^ carry_six;
      count_ones[3] = (carry_four & carry_five) | (carry_four & carry_six) | (carry_five & carry_six);
    end
  endfunction

  function [3:0] encode;
    input [9:1] one_hot;
    begin
      encode[0] = one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7] | one_hot[9];
      encode[1] = one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7];
      encode[2] = one_hot[4] | one_hot[5] | one_hot[6] | one_hot[7];
      encode[3] = one_hot[8] | one_hot[9];
    end
  endfunction

  function [3:0] number_or;
    input [4*LANES-1:0] numbers;
    integer position;
    begin
      number_or = 4'd0;
      for (position = 0; position < LANES; position = position + 1) begin
        number_or = number_or | numbers[4*position +: 4];
      end
    end
  endfunction

  // scatter stage inputs
  always @(posedge clk) begin
    if (reset) begin
      scatter_write <= 1'b0;
      scatter_close <= 1'b0;
      scatter_pairs <= 4'd0;
    end else begin
      scatter_write <= accept;
      scatter_close <= end_pending;
      scatter_pairs <= pass_count;
    end
    scatter_first <= first_pass;
    scatter_full <= wrap_once;
    scatter_second <= wrap_twice;
    scatter_start <= pointer_number;
    scatter_fill <= pointer_next_number;
    scatter_slot <= side_slot;
    scatter_base <= side_base;
    scatter_lane <= survivor_lane;
    scatter_survivor <= survivor_valid;
  end

  // entries relative to the start pointer
  generate
    for (index = 0; index < LANES; index = index + 1) begin : home
      assign home_entries[12*index +: 12] = {12{scatter_survivor[index]}} & {2'b00, scatter_base + {6'd0, scatter_lane[4*index +: 4]}};
    end
  endgenerate

  assign head_entry = scatter_close ? END_ENTRY : {2'b01, scatter_slot};
  assign relative = scatter_first ? {home_entries, head_entry, 2'b10, scatter_base} : {12'd0, home_entries, head_entry};

  // rotate to the start pointer
  assign shift_none = {{(252 - 12 * RELATIVE){1'b0}}, relative};
  assign shift_one = scatter_start[0] ? {shift_none[239:0], 12'd0} : shift_none;
  assign shift_two = scatter_start[1] ? {shift_one[227:0], 24'd0} : shift_one;
  assign shift_four = scatter_start[2] ? {shift_two[203:0], 48'd0} : shift_two;
  assign window = scatter_start[3] ? {shift_four[155:0], 96'd0} : shift_four;

  // entries already in the word stay below the start pointer
  generate
    for (index = 0; index < 10; index = index + 1) begin : merge
      localparam [3:0] POSITION = index;
      assign merged[12*index +: 12] = (scatter_start > POSITION) ? word_entries[12*index +: 12] : window[12*index +: 12];
    end
  endgenerate

  // word register
  always @(posedge clk) begin
    if (scatter_write) begin
      if (scatter_second) begin
        word_entries <= {108'd0, window[251:240]};
      end else if (scatter_full) begin
        word_entries <= window[239:120];
      end else begin
        word_entries <= merged;
      end
    end
  end

  always @(posedge clk) begin
    if (reset | build_start) begin
      word_number <= 9'd0;
    end else if (scatter_write) begin
      word_number <= word_number + {7'd0, scatter_second, scatter_full & ~scatter_second};
    end
  end

  // list buffer writes
  // Word w goes to buffer w[0] at address w[8:1], so the second word of a
  // cycle always lands in the other buffer.
  assign first_count = scatter_full ? 4'd10 : scatter_fill;
  assign first_data = {4'd0, first_count, merged};
  assign second_data = {4'd0, 4'd10, window[239:120]};
  assign write_first = scatter_write & (scatter_full | scatter_close);
  assign write_second = scatter_write & scatter_second;
  assign address_after = word_number[8:1] + 8'd1;

  always @(posedge clk) begin
    if (reset) begin
      list_we <= 2'b00;
    end else if (word_number[0]) begin
      list_we <= {write_first, write_second};
    end else begin
      list_we <= {write_second, write_first};
    end
    list_waddr0 <= word_number[0] ? address_after : word_number[8:1];
    list_waddr1 <= word_number[8:1];
    list_wdata0 <= word_number[0] ? second_data : first_data;
    list_wdata1 <= word_number[0] ? first_data : second_data;
  end

  // pair count
  always @(posedge clk) begin
    if (reset | build_start) begin
      pair_count <= 21'd0;
    end else begin
      pair_count <= pair_count + {17'd0, scatter_pairs};
    end
  end

  // completion, one cycle after the last word is written
  always @(posedge clk) begin
    if (reset) begin
      finish_scatter <= 1'b0;
      finish_write <= 1'b0;
      build_done <= 1'b0;
    end else begin
      finish_scatter <= end_pending;
      finish_write <= finish_scatter;
      build_done <= finish_write;
    end
  end

endmodule

`default_nettype wire

// Replay front end
//
// The list is read two words at a time into a short word queue, and the unpack turns one word a
// cycle into pair records (neighbor slot, home slot, home set) that it deals to four pair queues,
// pair k of the replay to queue k mod 4. Each cycle the issue takes up to four records in list
// order, one fetch per bank, and a home-group load takes the banks that the fetches leave free.
// Records that continue the neighbor of the last pair issued before them take its position from
// a register in ple_gather and need no fetch.
// Home positions are held in two sets of LANES registers, and a pair picks its home position up
// two cycles after issue, so a set is reloaded only once no waiting pair belongs to its old group.
`default_nettype none

module ple_replay #(
  parameter LANES = 8
) (
  input  wire                    clk,
  input  wire                    reset,

  // sequencer
  input  wire                    replay_start,
  input  wire [9:0]              first_group,
  output reg                     replay_done,
  output reg  [12:0]             replay_pairs,

  // list buffers, bits 127:124 of a word are always zero
  output reg                     list_re,
  output reg  [7:0]              list_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0]            list_rdata0,
  input  wire [127:0]            list_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */

  // position banks
  output reg  [3:0]              bank_re,
  output reg  [31:0]             bank_raddr,
  input  wire [255:0]            bank_rdata,

  // issued pairs, one per output lane
  output reg  [3:0]              issue_valid,
  output reg  [3:0]              issue_set,
  output reg  [15:0]             issue_lane,
  output reg  [39:0]             issue_home_slot,
  output reg  [39:0]             issue_neighbor_slot,
  output wire [2*LANES*48-1:0]   home_positions,
  input  wire [3:0]              pair_accept
);

  localparam [1:0] TAG_HOME = 2'b00;
  localparam [1:0] TAG_NEIGHBOR = 2'b01;
  localparam [1:0] TAG_GROUP = 2'b10;
  localparam [1:0] TAG_END = 2'b11;

  // Pair queue entries per output lane. The unpack writes up to three records to a lane in one
  // cycle, so it waits while any queue holds more than DEPTH-3.
  localparam DEPTH = 10;

  // Pairs per lane between issue and acceptance at the port. Five cover the loop from issue to a
  // returned credit at one pair a cycle, and ple_gather holds exactly five (output register and
  // four skid entries).
  localparam [2:0] CREDITS = 3'd5;

  // record: first pair of its neighbor, home set, home slot bits 3:0, neighbor slot
  localparam RECORD = 16;

  // run state
  reg         active;
  reg         unpack_done;

  // word queue
  reg  [4*124-1:0]      word_store;
  reg  [2:0]            words_held;
  reg                   word_stored;
  reg  [2:0]            words_held_next;
  reg                   words_arrive;

  // unpack state
  reg  [3:0]            offset;
  reg                   first_pending;
  reg                   cur_set;
  reg  [9:0]            cur_neighbor;
  reg                   after_neighbor;
  reg  [1:0]            write_lane;

  // pair queues, lane m entry e at (m*DEPTH+e)*RECORD
  reg  [4*DEPTH*RECORD-1:0] queue_data;
  reg  [15:0]           queue_count;

  // issue state
  reg  [1:0]            issue_pointer;
  reg  [11:0]           outstanding;
  reg  [1:0]            set_valid;
  reg  [19:0]           set_group;
  reg  [3:0]            accept_seen;

  // neighbor reuse
  reg                   reuse_ready;
  reg                   reuse_allowed;
  reg                   gather_aligned;
  reg                   pairs_held;

  // home-group load
  reg                   load_active;
  reg                   load_set;
  reg  [9:0]            load_group;
  reg  [7:0]            load_round;
  reg  [3:0]            load_read_valid;
  reg  [15:0]           load_read_lane;
  reg                   load_read_set;
  reg  [3:0]            load_data_valid;
  reg  [15:0]           load_data_lane;
  reg                   load_data_set;

  // home sets, set s lane l at (s*LANES+l)*48
  reg  [2*LANES*48-1:0] home_store;

  wire                  other_set;

  assign other_set = ~cur_set;

  // Word at the head of the queue, or the list data itself when the queue is empty.
  reg  [123:0]          word;
  reg                   word_ready;
  reg  [3:0]            entry_count;
  reg  [9:0]            tag_home;
  reg  [9:0]            tag_neighbor;
  reg  [9:0]            tag_group;
  reg  [9:0]            tag_end;
  reg  [9:0]            from_head;
  reg  [9:0]            at_head;
  reg  [9:0]            entry_valid;
  reg  [9:0]            is_home;
  reg  [9:0]            is_neighbor;
  reg  [9:0]            stop;
  reg  [9:0]            in_span;
  reg  [9:0]            span;
  reg  [9:0]            below;
  reg  [9:0]            between;
  reg  [9:0]            last_neighbor;
  reg  [9:0]            last_entry;
  reg                   head_group;
  reg                   head_end;
  reg  [9:0]            head_slot;
  reg                   head_waiting;
  reg                   head_set;
  reg                   room;
  reg                   group_clear;
  reg                   advance;
  reg                   group_pass;
  reg                   records_on;
  reg                   word_done;
  reg  [3:0]            next_offset;
  reg                   record_set;
  reg  [3:0]            rank;
  reg  [9:0]            neighbor_slot;
  reg                   neighbor_pick;
  reg                   record_pick;
  reg                   first_flag;
  reg  [RECORD-1:0]     record;
  reg  [9:0]            home_take;
  reg  [47:0]           rank_target;
  reg  [12*RECORD-1:0]  write_record;
  reg  [11:0]           write_valid;
  reg  [9:0]            next_neighbor;
  reg                   neighbor_seen;
  reg                   next_after;
  reg  [1:0]            records_written;

  function [3:0] ones;
    input [9:0] bits;
    reg   [1:0] pair0;
    reg   [1:0] pair1;
    reg   [1:0] pair2;
    reg   [1:0] pair3;
    reg   [1:0] pair4;
    begin
      pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
      pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
      pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
      pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
      pair4 = {1'b0, bits[8]} + {1'b0, bits[9]};
      ones = ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3}) + {2'd0, pair4};
    end
  endfunction

  // unpack
  always @* begin : unpack
    integer i;
    integer k;
    integer m;
    integer e;
    if (word_stored)
      word = word_store[123:0];
    else
      word = list_rdata0[123:0];
    word_ready = word_stored | words_arrive;
    entry_count = word[123:120];

    // entry decode
    for (i = 0; i < 10; i = i + 1) begin
      tag_home[i] = word[12*i+10 +: 2] == TAG_HOME;
      tag_neighbor[i] = word[12*i+10 +: 2] == TAG_NEIGHBOR;
      tag_group[i] = word[12*i+10 +: 2] == TAG_GROUP;
      tag_end[i] = word[12*i+10 +: 2] == TAG_END;
      from_head[i] = i[3:0] >= offset;
      at_head[i] = i[3:0] == offset;
      entry_valid[i] = from_head[i] && (i[3:0] < entry_count);
    end
    is_home = tag_home & from_head;
    is_neighbor = tag_neighbor & from_head;
    head_group = |(tag_group & at_head) & (offset < entry_count);
    head_end = |(tag_end & at_head) & (offset < entry_count);
    head_slot = 10'd0;
    for (i = 0; i < 10; i = i + 1)
      head_slot = head_slot | ({10{at_head[i]}} & word[12*i +: 10]);

    // span: from the head to the next GROUP or END
    stop = from_head & (tag_end | (tag_group & ~at_head));
    for (i = 0; i < 10; i = i + 1) begin
      below = 10'd0;
      for (k = 0; k <= i; k = k + 1)
        below[k] = 1'b1;
      in_span[i] = entry_valid[i] & ~|(stop & below);
    end

    // Hold a GROUP while the load engine is busy or the oldest waiting pair still belongs to the
    // set that the group will load.
    head_waiting = 1'b0;
    head_set = 1'b0;
    for (m = 0; m < 4; m = m + 1) begin
      head_waiting = head_waiting | ((issue_pointer == m[1:0]) & (queue_count[4*m +: 4] != 4'd0));
      head_set = head_set | ((issue_pointer == m[1:0]) & queue_data[m*DEPTH*RECORD+14]);
    end
    group_clear = first_pending | (~load_active & ~(head_waiting & (head_set != cur_set)));

    room = 1'b1;
    for (m = 0; m < 4; m = m + 1) begin
      if (queue_count[4*m +: 4] > DEPTH - 3)
        room = 1'b0;
    end

    // Without room, a cleared GROUP is taken alone so that its load can start.
    advance = active & ~unpack_done & word_ready & ~head_end & (head_group ? group_clear : room);
    group_pass = advance & head_group & ~first_pending;
    records_on = advance & room;
    span = in_span & ({10{room}} | at_head);
    word_done = ~|(entry_valid & ~span);
    next_offset = offset;
    for (i = 9; i >= 0; i = i - 1) begin
      if (entry_valid[i] & ~span[i])
        next_offset = i[3:0];
    end

    // Records are dealt to the queues by rank, pair k of the replay to queue k mod 4. The
    // queue counts, not the data, carry advance.
    record_set = cur_set ^ (head_group & ~first_pending);
    home_take = in_span & is_home;
    for (m = 0; m < 4; m = m + 1) begin
      for (k = 0; k < 3; k = k + 1)
        rank_target[4*(3*m+k) +: 4] = {2'd0, m[1:0] - write_lane} + {k[1:0], 2'd0};
    end
    write_record = {12*RECORD{1'b0}};
    write_valid = 12'd0;
    for (i = 0; i < 10; i = i + 1) begin
      below = 10'd0;
      for (k = 0; k < i; k = k + 1)
        below[k] = 1'b1;
      rank = ones(is_home & below);

      neighbor_slot = {10{~|(is_neighbor & below)}} & cur_neighbor;
      for (k = 0; k < i; k = k + 1) begin
        between = 10'd0;
        for (e = k + 1; e < i; e = e + 1)
          between[e] = 1'b1;
        neighbor_pick = is_neighbor[k] & ~|(is_neighbor & between);
        neighbor_slot = neighbor_slot | ({10{neighbor_pick}} & word[12*k +: 10]);
      end

      if (at_head[i])
        first_flag = after_neighbor;
      else if (i > 0)
        first_flag = is_neighbor[(i > 0) ? i - 1 : 0];
      else
        first_flag = 1'b0;
      record = {first_flag, record_set, word[12*i +: 4], neighbor_slot};

      for (k = 0; k < 12; k = k + 1) begin
        record_pick = home_take[i] & (rank == rank_target[4*k +: 4]);
        write_record[k*RECORD +: RECORD] = write_record[k*RECORD +: RECORD] | ({RECORD{record_pick}} & record);
        write_valid[k] = write_valid[k] | record_pick;
      end
    end
    write_valid = write_valid & {12{records_on}};
    records_written = home_take[0] + home_take[1] + home_take[2] + home_take[3] + home_take[4] +
                      home_take[5] + home_take[6] + home_take[7] + home_take[8] + home_take[9];
    records_written = records_written & {2{records_on}};

    // carried neighbor and the kind of the last entry taken
    last_neighbor = span & is_neighbor;
    next_neighbor = 10'd0;
    for (i = 0; i < 10; i = i + 1) begin
      below = 10'd0;
      for (k = i + 1; k < 10; k = k + 1)
        below[k] = 1'b1;
      neighbor_pick = last_neighbor[i] & ~|(last_neighbor & below);
      next_neighbor = next_neighbor | ({10{neighbor_pick}} & word[12*i +: 10]);
    end
    neighbor_seen = |last_neighbor;
    last_entry = span & ~(span >> 1);
    next_after = |(last_entry & is_neighbor);
  end

  // issue
  reg  [4*RECORD-1:0]   head_record;
  reg  [3:0]            head_valid;
  reg  [3:0]            leader;
  reg  [3:0]            issue_ok;
  reg  [3:0]            issued;
  reg  [3:0]            pop;
  reg  [1:0]            issue_count;
  reg                   candidate_set;
  reg                   candidate_first;
  reg  [1:0]            candidate_bank;
  reg  [1:0]            lane_index;
  reg                   conflict;
  reg  [3:0]            fetch;
  reg  [31:0]           fetch_addr;
  reg                   fetch_pick;

  always @* begin : issue
    integer i;
    integer k;
    integer m;
    integer b;
    for (i = 0; i < 4; i = i + 1) begin
      lane_index = issue_pointer + i[1:0];
      head_record[i*RECORD +: RECORD] = queue_data[lane_index*DEPTH*RECORD +: RECORD];
      head_valid[i] = queue_count[4*lane_index +: 4] != 4'd0;
      candidate_first = queue_data[lane_index*DEPTH*RECORD+15];
      candidate_set = queue_data[lane_index*DEPTH*RECORD+14];
      candidate_bank = queue_data[lane_index*DEPTH*RECORD +: 2];
      if (i == 0)
        leader[i] = candidate_first | ~reuse_allowed;
      else
        leader[i] = candidate_first;
      conflict = 1'b0;
      for (k = 0; k < i; k = k + 1) begin
        if (leader[k] && head_record[k*RECORD +: 2] == candidate_bank)
          conflict = leader[i];
      end
      issue_ok[i] = active & head_valid[i] & set_valid[candidate_set] & ~conflict &
                    (outstanding[3*lane_index +: 3] < CREDITS);
    end
    issued[0] = issue_ok[0];
    for (i = 1; i < 4; i = i + 1)
      issued[i] = issued[i-1] & issue_ok[i];
    issue_count = {1'b0, issued[0]} + {1'b0, issued[1]} + {1'b0, issued[2]} + {1'b0, issued[3]};
    for (m = 0; m < 4; m = m + 1) begin
      lane_index = m[1:0] - issue_pointer;
      pop[m] = issued[lane_index];
    end

    // one fetch per bank, from the record that leads its neighbor
    fetch = 4'd0;
    fetch_addr = 32'd0;
    for (b = 0; b < 4; b = b + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        fetch_pick = issued[i] & leader[i] & (head_record[i*RECORD +: 2] == b[1:0]);
        fetch[b] = fetch[b] | fetch_pick;
        fetch_addr[8*b +: 8] = fetch_addr[8*b +: 8] | ({8{fetch_pick}} & head_record[i*RECORD+2 +: 8]);
      end
    end
  end

  // Home-group load. The first group starts with the replay, in the same cycle as the first
  // list read, and every later one when the unpack passes its GROUP entry.
  reg                   load_on;
  reg  [9:0]            load_slot;
  reg  [7:0]            round;
  reg  [1:0]            bank_offset;
  reg  [3:0]            lane_number;
  reg  [3:0]            load_need;
  reg  [3:0]            load_read;
  reg  [15:0]           load_lane;
  reg  [31:0]           load_addr;
  reg  [7:0]            next_round;
  reg  [1:0]            round_after;
  reg  [3:0]            still_needed;
  reg                   load_finish;

  always @* begin : load
    integer b;
    load_on = replay_start | load_active;
    if (replay_start) begin
      load_slot = first_group;
      round = 8'd0;
    end else begin
      load_slot = load_group;
      round = load_round;
    end
    for (b = 0; b < 4; b = b + 1) begin
      bank_offset = b[1:0] - load_slot[1:0];
      lane_number = {round[2*b +: 2], bank_offset};
      load_need[b] = load_on && ({28'd0, lane_number} < LANES);
      load_read[b] = load_need[b] & ~fetch[b];
      load_lane[4*b +: 4] = lane_number;
      load_addr[8*b +: 8] = load_slot[9:2] + {6'd0, round[2*b +: 2]} + {7'd0, b[1:0] < load_slot[1:0]};
      round_after = round[2*b +: 2] + {1'b0, load_read[b]};
      next_round[2*b +: 2] = round_after;
      still_needed[b] = load_on && ({28'd0, round_after, bank_offset} < LANES);
    end
    load_finish = load_on & ~|still_needed;
  end

  // home lane and home slot of each queue head
  reg  [9:0]            home_base;
  reg                   lane_set;
  reg  [3:0]            lane_home;
  reg  [3:0]            lane_number_in_set;
  reg  [9:0]            lane_neighbor;
  reg  [4*25-1:0]       head_fields;

  // run control
  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      unpack_done <= 1'b0;
      replay_done <= 1'b0;
      replay_pairs <= 13'd0;
      accept_seen <= 4'd0;
    end else begin
      replay_done <= 1'b0;
      accept_seen <= pair_accept;
      if (replay_start) begin
        active <= 1'b1;
        unpack_done <= 1'b0;
        replay_pairs <= 13'd0;
      end else begin
        replay_pairs <= replay_pairs + {12'd0, accept_seen[0]} + {12'd0, accept_seen[1]} +
                        {12'd0, accept_seen[2]} + {12'd0, accept_seen[3]};
        if (active & ~unpack_done & word_ready & head_end)
          unpack_done <= 1'b1;
        if (active & unpack_done & (queue_count == 16'd0) & (outstanding == 12'd0) & ~load_active) begin
          active <= 1'b0;
          replay_done <= 1'b1;
        end
      end
    end
  end

  // list reads, two words each, only while the word queue has room for everything in flight
  always @(posedge clk) begin
    if (reset) begin
      list_re <= 1'b0;
      list_raddr <= 8'd0;
      words_arrive <= 1'b0;
      words_held <= 3'd0;
      word_stored <= 1'b0;
    end else if (replay_start) begin
      list_re <= 1'b1;
      list_raddr <= 8'd0;
      words_arrive <= 1'b0;
      words_held <= 3'd0;
      word_stored <= 1'b0;
    end else begin
      words_arrive <= list_re;
      list_re <= 1'b0;
      if (active & ~unpack_done & ({1'b0, words_held} + {2'd0, list_re, 1'b0} + {2'd0, words_arrive, 1'b0} <= 4'd2)) begin
        list_re <= 1'b1;
        list_raddr <= list_raddr + 8'd1;
      end
      words_held <= words_held_next;
      word_stored <= words_held_next != 3'd0;
    end
  end

  // word queue
  reg  [5*124-1:0]      word_view;

  always @* begin : word_select
    integer e;
    words_held_next = words_held + {words_arrive, 1'b0} - {2'd0, advance & word_done};
    for (e = 0; e < 5; e = e + 1) begin
      if (e < 4 && e < words_held)
        word_view[124*e +: 124] = word_store[124*((e < 4) ? e : 0) +: 124];
      else if (e[2:0] == words_held)
        word_view[124*e +: 124] = list_rdata0[123:0];
      else
        word_view[124*e +: 124] = list_rdata1[123:0];
    end
  end

  always @(posedge clk) begin : word_shift
    integer e;
    for (e = 0; e < 4; e = e + 1) begin
      if (advance & word_done)
        word_store[124*e +: 124] <= word_view[124*(e+1) +: 124];
      else
        word_store[124*e +: 124] <= word_view[124*e +: 124];
    end
  end

  // unpack state
  always @(posedge clk) begin
    if (reset) begin
      offset <= 4'd0;
      first_pending <= 1'b0;
      cur_set <= 1'b0;
      cur_neighbor <= 10'd0;
      after_neighbor <= 1'b0;
      write_lane <= 2'd0;
    end else if (replay_start) begin
      offset <= 4'd0;
      first_pending <= 1'b1;
      cur_set <= 1'b0;
      cur_neighbor <= 10'd0;
      after_neighbor <= 1'b0;
      write_lane <= 2'd0;
    end else if (advance) begin
      first_pending <= 1'b0;
      if (word_done)
        offset <= 4'd0;
      else
        offset <= next_offset;
      if (group_pass)
        cur_set <= ~cur_set;
      if (neighbor_seen)
        cur_neighbor <= next_neighbor;
      if (span != 10'd0)
        after_neighbor <= next_after;
      write_lane <= write_lane + records_written;
    end
  end

  // pair queues
  reg  [(DEPTH+1)*RECORD-1:0] queue_view;
  reg  [4*DEPTH*RECORD-1:0]   queue_next;
  reg  [15:0]                 count_next;
  reg  [3:0]                  count_now;
  reg  [1:0]                  lane_writes;

  always @* begin : queue_update
    integer m;
    integer e;
    for (m = 0; m < 4; m = m + 1) begin
      count_now = queue_count[4*m +: 4];
      lane_writes = {1'b0, write_valid[3*m]} + {1'b0, write_valid[3*m+1]} + {1'b0, write_valid[3*m+2]};
      for (e = 0; e <= DEPTH; e = e + 1) begin
        if (e < DEPTH && e < count_now)
          queue_view[e*RECORD +: RECORD] = queue_data[(m*DEPTH+((e < DEPTH) ? e : 0))*RECORD +: RECORD];
        else if (e[3:0] == count_now)
          queue_view[e*RECORD +: RECORD] = write_record[(3*m)*RECORD +: RECORD];
        else if (e[3:0] == count_now + 4'd1)
          queue_view[e*RECORD +: RECORD] = write_record[(3*m+1)*RECORD +: RECORD];
        else
          queue_view[e*RECORD +: RECORD] = write_record[(3*m+2)*RECORD +: RECORD];
      end
      for (e = 0; e < DEPTH; e = e + 1) begin
        if (pop[m])
          queue_next[(m*DEPTH+e)*RECORD +: RECORD] = queue_view[(e+1)*RECORD +: RECORD];
        else
          queue_next[(m*DEPTH+e)*RECORD +: RECORD] = queue_view[e*RECORD +: RECORD];
      end
      count_next[4*m +: 4] = count_now + {2'd0, lane_writes} - {3'd0, pop[m]};
    end
  end

  always @(posedge clk) begin
    queue_data <= queue_next;
  end

  // issue state
  always @(posedge clk) begin : issue_state
    integer m;
    if (reset) begin
      queue_count <= 16'd0;
      issue_pointer <= 2'd0;
      outstanding <= 12'd0;
      issue_valid <= 4'd0;
    end else begin
      if (replay_start) begin
        queue_count <= 16'd0;
        issue_pointer <= 2'd0;
      end else begin
        queue_count <= count_next;
        issue_pointer <= issue_pointer + issue_count;
      end
      for (m = 0; m < 4; m = m + 1)
        outstanding[3*m +: 3] <= outstanding[3*m +: 3] + {2'd0, pop[m]} - {2'd0, pair_accept[m]};
      issue_valid <= pop;
    end
  end

  // Reuse state. The gather takes the last lane of a cycle from its valid pattern and, for a
  // cycle of four, keeps the last lane of the cycle before. A replay restarts at lane 0 without
  // telling the gather, so after a replay that ended off lane 0 we fetch again until a shorter
  // cycle realigns it.
  //
  // The gather also drops its register once it holds no pair, which is exactly when no pair is
  // outstanding. So reuse_allowed is reuse_ready and some pair outstanding, registered here to
  // keep the counter compare out of the issue.
  always @* begin : held_pairs
    integer m;
    pairs_held = 1'b0;
    for (m = 0; m < 4; m = m + 1)
      pairs_held = pairs_held | (outstanding[3*m +: 3] > {2'd0, pair_accept[m]});
  end

  always @(posedge clk) begin
    if (reset) begin
      reuse_ready <= 1'b0;
      reuse_allowed <= 1'b0;
      gather_aligned <= 1'b1;
    end else if (replay_start) begin
      reuse_ready <= 1'b0;
      reuse_allowed <= 1'b0;
      gather_aligned <= gather_aligned & (issue_pointer == 2'd0);
    end else if (issued[0]) begin
      reuse_ready <= ~issued[3] | gather_aligned;
      reuse_allowed <= ~issued[3] | gather_aligned;
      if (~issued[3])
        gather_aligned <= 1'b1;
    end else begin
      reuse_allowed <= reuse_ready & pairs_held;
    end
  end

  // stage-3 pair fields, qualified by issue_valid
  always @* begin : issue_fields
    integer m;
    for (m = 0; m < 4; m = m + 1) begin
      lane_set = queue_data[m*DEPTH*RECORD+14];
      lane_home = queue_data[m*DEPTH*RECORD+10 +: 4];
      lane_neighbor = queue_data[m*DEPTH*RECORD +: 10];
      if (lane_set)
        home_base = set_group[19:10];
      else
        home_base = set_group[9:0];
      lane_number_in_set = lane_home - home_base[3:0];
      head_fields[25*m +: 25] = {lane_set, lane_number_in_set, lane_neighbor, home_base + {6'd0, lane_number_in_set}};
    end
  end

  always @(posedge clk) begin : issue_data
    integer m;
    for (m = 0; m < 4; m = m + 1) begin
      issue_set[m] <= head_fields[25*m+24];
      issue_lane[4*m +: 4] <= head_fields[25*m+20 +: 4];
      issue_neighbor_slot[10*m +: 10] <= head_fields[25*m+10 +: 10];
      issue_home_slot[10*m +: 10] <= head_fields[25*m +: 10];
    end
  end

  // bank reads
  always @(posedge clk) begin : bank_reads
    integer b;
    if (reset) begin
      bank_re <= 4'd0;
      bank_raddr <= 32'd0;
      load_read_valid <= 4'd0;
      load_data_valid <= 4'd0;
    end else begin
      bank_re <= fetch | load_read;
      for (b = 0; b < 4; b = b + 1) begin
        if (fetch[b])
          bank_raddr[8*b +: 8] <= fetch_addr[8*b +: 8];
        else if (load_read[b])
          bank_raddr[8*b +: 8] <= load_addr[8*b +: 8];
      end
      load_read_valid <= load_read;
      load_data_valid <= load_read_valid;
    end
  end

  always @(posedge clk) begin
    load_read_lane <= load_lane;
    load_data_lane <= load_read_lane;
    load_data_set <= load_read_set;
    if (replay_start)
      load_read_set <= 1'b0;
    else
      load_read_set <= load_set;
  end

  // load engine and set state
  always @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_set <= 1'b0;
      load_group <= 10'd0;
      load_round <= 8'd0;
      set_valid <= 2'b00;
      set_group <= 20'd0;
    end else if (replay_start) begin
      load_active <= ~load_finish;
      load_set <= 1'b0;
      load_group <= first_group;
      load_round <= next_round;
      set_valid <= {1'b0, load_finish};
      set_group[9:0] <= first_group;
    end else begin
      if (group_pass) begin
        load_active <= 1'b1;
        load_set <= other_set;
        load_group <= head_slot;
        load_round <= 8'd0;
        set_valid[other_set] <= 1'b0;
        if (other_set)
          set_group[19:10] <= head_slot;
        else
          set_group[9:0] <= head_slot;
      end else if (load_active) begin
        load_round <= next_round;
        if (load_finish) begin
          load_active <= 1'b0;
          set_valid[load_set] <= 1'b1;
        end
      end
    end
  end

  // home sets, written the cycle after each load read
  reg  [2*LANES-1:0]    home_enable;
  reg  [2*LANES*48-1:0] home_next;
  reg                   home_pick;

  always @* begin : home_select
    integer s;
    integer i;
    integer b;
    for (s = 0; s < 2; s = s + 1) begin
      for (i = 0; i < LANES; i = i + 1) begin
        home_enable[s*LANES+i] = 1'b0;
        home_next[(s*LANES+i)*48 +: 48] = 48'd0;
        for (b = 0; b < 4; b = b + 1) begin
          home_pick = load_data_valid[b] & (load_data_set == s[0]) & (load_data_lane[4*b +: 4] == i[3:0]);
          home_enable[s*LANES+i] = home_enable[s*LANES+i] | home_pick;
          home_next[(s*LANES+i)*48 +: 48] = home_next[(s*LANES+i)*48 +: 48] | ({48{home_pick}} & bank_rdata[64*b +: 48]);
        end
      end
    end
  end

  always @(posedge clk) begin : home_load
    integer e;
    for (e = 0; e < 2 * LANES; e = e + 1) begin
      if (home_enable[e])
        home_store[e*48 +: 48] <= home_next[e*48 +: 48];
    end
  end

  assign home_positions = home_store;

endmodule

`default_nettype wire

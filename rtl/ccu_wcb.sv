// Write-combining buffer. Stores queue in order and merge one 8-byte word a
// cycle into a line entry, with the bytes in the register file and the line
// address and byte mask in flops. A triggered entry is read back one word a
// cycle and written through as one or two beats, and its WACK frees it.
module ccu_wcb
  import ccu_pkg::*;
(
  input  logic                  gclk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            drain_limit,
  input  logic                  release_drain,

  // store from the tag compare stage, and its wait list one stage later
  input  logic                  push,
  input  logic [33:0]           push_line,
  input  logic                  push_half,
  input  logic [255:0]          push_data,
  input  logic [31:0]           push_strb,
  input  logic                  ctl,
  input  logic [LOAD_SLOTS-1:0] ctl_block,
  input  logic [LOAD_SLOTS-1:0] load_freed,

  // load lookup
  input  logic [33:0]           look_line,
  input  logic                  look_replay,
  input  logic [4:0]            look_id,
  output logic [WCB_ENTRIES-1:0] look_entry,
  output logic                  look_queue,

  // decision stage
  input  logic [WCB_ENTRIES-1:0] force_drain,
  output logic [WCB_ENTRIES-1:0] entry_valid,

  // acknowledgment
  input  logic                  wack,
  input  logic [3:0]            wack_id,

  // write-through beats
  output logic                  beat_valid,
  output logic [33:0]           beat_line,
  output logic [3:0]            beat_id,
  output logic                  beat_half,
  output logic                  beat_last,
  output logic [255:0]          beat_data,
  output logic [31:0]           beat_strb,
  input  logic                  beat_taken,

  // status
  output logic [2:0]            sq_count,
  output logic                  sq_pop,
  output logic                  head_blocked,
  output logic                  sq_empty,
  output logic                  wcb_empty,
  output logic                  busy,

  // BIST
  input  logic                  bist_en,
  input  logic                  bist_ren,
  input  logic [6:0]            bist_raddr,
  input  logic                  bist_wen,
  input  logic [6:0]            bist_waddr,
  input  logic [63:0]           bist_wdata,
  output logic [63:0]           bist_rdata
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] SEND = 2'd2;
  localparam logic [1:0] ACK = 2'd3;

  // store queue
  logic [STORE_QUEUE-1:0] q_valid;
  logic [STORE_QUEUE-1:0] q_ctl;
  logic [33:0]            q_line  [STORE_QUEUE];
  logic                   q_half  [STORE_QUEUE];
  logic [255:0]           q_data  [STORE_QUEUE];
  logic [31:0]            q_strb  [STORE_QUEUE];
  logic [LOAD_SLOTS-1:0]  q_block [STORE_QUEUE];
  logic [1:0]             q_head;
  logic [1:0]             q_tail;
  logic [1:0]             q_ctl_ptr;
  logic [1:0]             q_next;
  logic [STORE_QUEUE-1:0] q_data_clk;
  logic [STORE_QUEUE-1:0] q_data_en;
  logic                   q_clk;
  logic                   q_en;

  // entries
  logic [1:0]             state [WCB_ENTRIES];
  logic                   drain [WCB_ENTRIES];
  logic                   acked [WCB_ENTRIES];
  logic [WCB_ENTRIES-1:0] occupied;
  logic [7:0]             count [WCB_ENTRIES];
  logic [33:0]            line  [WCB_ENTRIES];
  logic [63:0]            mask  [WCB_ENTRIES];
  logic [WCB_ENTRIES-1:0] open_entry;
  logic [WCB_ENTRIES-1:0] trigger;
  logic [WCB_ENTRIES-1:0] line_en;
  logic [WCB_ENTRIES-1:0] line_clk;
  logic [WCB_ENTRIES-1:0] state_en;
  logic [WCB_ENTRIES-1:0] state_clk;

  // head merge
  logic                   merge_active;
  logic [3:0]             merge_left;
  logic [WCB_ENTRIES-1:0] cam;
  logic [WCB_ENTRIES-1:0] cam_next;
  logic                   head_ready;
  logic [3:0]             head_words;
  logic [3:0]             left;
  logic [1:0]             word;
  logic [3:0]             left_after;
  logic [WCB_ENTRIES-1:0] cam_open;
  logic                   cam_hit;
  logic [3:0]             cam_idx;
  logic                   free_any;
  logic [3:0]             free_idx;
  logic                   merge;
  logic                   alloc;
  logic [3:0]             target;
  logic                   stall_full;
  logic                   held_any;
  logic [63:0]            word_data;
  logic [7:0]             word_strb;
  logic [63:0]            word_mask;
  logic [WCB_ENTRIES-1:0] match_head;
  logic [WCB_ENTRIES-1:0] match_next;
  logic                   same_next;
  logic                   merge_clk;
  logic                   merge_en;

  // oldest open entry
  logic [3:0]             oldest;
  logic                   oldest_valid;
  logic [3:0]             oldest_next;
  logic                   oldest_any;
  logic [WCB_ENTRIES-1:0] cand_ok;
  logic [7:0]             pair_hi;
  logic [7:0]             pair_ok;
  logic [3:0]             pair_idx  [8];
  logic [7:0]             pair_age  [8];
  logic [3:0]             group_hi;
  logic [3:0]             group_idx [4];
  logic                   group_ok  [4];
  logic [7:0]             group_age [4];
  logic [1:0]             half_hi;
  logic [1:0]             half_ok;
  logic [3:0]             half_idx  [2];
  logic [7:0]             half_age  [2];
  logic                   top_hi;
  logic [3:0]             win_idx   [4];
  logic                   win_ok    [4];
  logic [7:0]             win_age   [4];

  // drain engine
  logic                   eng_busy;
  logic                   eng_start;
  logic [3:0]             eng_entry;
  logic                   eng_half;
  logic                   eng_two;
  logic [1:0]             eng_word;
  logic                   cur_half;
  logic                   cur_two;
  logic                   issue;
  logic                   issue_ok;
  logic                   eng_last;
  logic                   eng_pick;
  logic [3:0]             pick_idx;
  logic [3:0]             turn;
  logic [WCB_ENTRIES-1:0] due;
  logic [WCB_ENTRIES-1:0] due_ahead;
  logic                   pick_any;
  logic                   pick_ahead;
  logic [3:0]             ahead_idx;
  logic [3:0]             first_idx;
  logic                   rd_pending;
  logic [1:0]             rd_word;
  logic [3:0]             rd_entry;
  logic                   rd_half;
  logic                   rd_last;
  logic [63:0]            rdata;
  logic [63:0]            asm_data [4];
  logic                   asm_full;
  logic [3:0]             asm_entry;
  logic                   asm_half;
  logic                   asm_last;
  logic                   xfer;
  logic                   eng_clk;
  logic                   eng_en;
  logic                   beat_clk;
  logic                   beat_en;

  // The right side wins only when it is valid and strictly older. The count
  // compare is split into nibbles so that it cannot map to a ripple chain.
  function automatic logic right_older(input logic left_ok, input logic [7:0] left_age,
                                       input logic right_ok, input logic [7:0] right_age);
    logic high_more;
    logic high_same;
    logic low_more;
    high_more = right_age[7:4] > left_age[7:4];
    high_same = right_age[7:4] == left_age[7:4];
    low_more = right_age[3:0] > left_age[3:0];
    return right_ok & (~left_ok | high_more | (high_same & low_more));
  endfunction

  // ------------------------------------------------------------------
  // An entry stays visible to the load lookup for one cycle after its
  // WACK, because the lease compare sees the new pts one cycle late.
  always_comb begin
    for (int e = 0; e < WCB_ENTRIES; e++) begin
      occupied[e] = state[e] != FREE;
      entry_valid[e] = occupied[e] & ~acked[e];
      open_entry[e] = state[e] == OPEN;
      look_entry[e] = occupied[e] & (line[e] == look_line);
    end
  end

  // A replayed load must not wait for a younger store that waits for it.
  // A store with no strobe changes nothing, so no load waits for it.
  always_comb begin
    look_queue = 1'b0;
    for (int i = 0; i < STORE_QUEUE; i++) begin
      if (q_valid[i] && q_line[i] == look_line && q_strb[i] != '0) begin
        if (!look_replay || (q_ctl[i] && !q_block[i][look_id])) begin
          look_queue = 1'b1;
        end
      end
    end
  end

  assign sq_empty = ~(|q_valid);
  assign wcb_empty = ~(|occupied);
  assign busy = ~sq_empty | ~wcb_empty | eng_busy | asm_full | beat_valid | rd_pending;

  always_comb begin
    sq_count = '0;
    for (int i = 0; i < STORE_QUEUE; i++) begin
      sq_count = sq_count + {2'b00, q_valid[i]};
    end
  end

  // ------------------------------------------------------------------
  // head of the store queue
  assign q_next = q_head + 2'd1;
  assign head_ready = q_valid[q_head] & q_ctl[q_head] & (q_block[q_head] == '0);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      head_words[w] = |q_strb[q_head][8*w +: 8];
    end
  end

  assign left = merge_active ? merge_left : head_words;

  always_comb begin
    word = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (left[w]) begin
        word = 2'(w);
      end
    end
  end

  assign left_after = left & ~(4'b0001 << word);

  // entry for the word: the open entry of the line, else a new one
  assign cam_open = cam & open_entry;
  assign cam_hit = |cam_open;

  always_comb begin
    cam_idx = '0;
    for (int e = WCB_ENTRIES - 1; e >= 0; e--) begin
      if (cam_open[e]) begin
        cam_idx = 4'(e);
      end
    end
  end

  always_comb begin
    free_any = 1'b0;
    free_idx = '0;
    for (int e = WCB_ENTRIES - 1; e >= 0; e--) begin
      if (!occupied[e]) begin
        free_any = 1'b1;
        free_idx = 4'(e);
      end
    end
  end

  // A store with no strobe is a no-op that still takes its cycle
  always_comb begin
    merge = 1'b0;
    alloc = 1'b0;
    target = cam_idx;
    sq_pop = 1'b0;
    stall_full = 1'b0;
    if (head_ready) begin
      if (left == 4'b0000) begin
        sq_pop = 1'b1;
      end else if (cam_hit) begin
        merge = 1'b1;
        sq_pop = left_after == 4'b0000;
      end else if (free_any) begin
        merge = 1'b1;
        alloc = 1'b1;
        target = free_idx;
        sq_pop = left_after == 4'b0000;
      end else begin
        stall_full = 1'b1;
      end
    end
  end

  // Every held store stalls the port, not only the head, so that the ready
  // does not rise while a later held store still waits.
  always_comb begin
    held_any = 1'b0;
    for (int i = 0; i < STORE_QUEUE; i++) begin
      if (q_valid[i] && q_ctl[i] && q_block[i] != '0) begin
        held_any = 1'b1;
      end
    end
  end

  assign head_blocked = held_any | stall_full;

  assign word_data = q_data[q_head][64*word +: 64];
  assign word_strb = q_strb[q_head][8*word +: 8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_mask[8*b +: 8] = {8{word_strb[b]}};
    end
  end

  // The lookup for the next head is registered. An entry allocated in the
  // same cycle is not in it yet, so it is added when the lines agree. The
  // entries are compared with both the head and the slot behind it, and the
  // pop only picks a result, because the pop comes late in the cycle.
  assign same_next = ~sq_pop | (q_line[q_next] == q_line[q_head]);

  always_comb begin
    for (int e = 0; e < WCB_ENTRIES; e++) begin
      match_head[e] = line[e] == q_line[q_head];
      match_next[e] = line[e] == q_line[q_next];
      cam_next[e] = open_entry[e] & (sq_pop ? match_next[e] : match_head[e]);
      if (alloc && same_next && target == 4'(e)) begin
        cam_next[e] = 1'b1;
      end
    end
  end

  assign merge_en = head_ready | merge_active | (|q_valid) | ~rst_n;

  ccu_clock_gate u_merge_gate (
    .clk(gclk),
    .en(merge_en),
    .test_en(scan_en),
    .gclk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_active <= 1'b0;
      merge_left <= '0;
      cam <= '0;
    end else begin
      cam <= cam_next;
      if (sq_pop) begin
        merge_active <= 1'b0;
      end else if (merge) begin
        merge_active <= 1'b1;
        merge_left <= left_after;
      end
    end
  end

  // ------------------------------------------------------------------
  // store queue control
  assign q_en = push | ctl | sq_pop | (|q_valid) | ~rst_n;

  ccu_clock_gate u_queue_gate (
    .clk(gclk),
    .en(q_en),
    .test_en(scan_en),
    .gclk(q_clk)
  );

  always_ff @(posedge q_clk) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_ctl <= '0;
      q_head <= '0;
      q_tail <= '0;
      q_ctl_ptr <= '0;
      for (int i = 0; i < STORE_QUEUE; i++) begin
        q_block[i] <= '0;
      end
    end else begin
      for (int i = 0; i < STORE_QUEUE; i++) begin
        q_block[i] <= q_block[i] & ~load_freed;
      end
      if (push) begin
        q_valid[q_tail] <= 1'b1;
        q_ctl[q_tail] <= 1'b0;
        q_tail <= q_tail + 2'd1;
      end
      if (ctl) begin
        q_ctl[q_ctl_ptr] <= 1'b1;
        q_block[q_ctl_ptr] <= (q_strb[q_ctl_ptr] != '0) ? (ctl_block & ~load_freed) : '0;
        q_ctl_ptr <= q_ctl_ptr + 2'd1;
      end
      if (sq_pop) begin
        q_valid[q_head] <= 1'b0;
        q_head <= q_next;
      end
    end
  end

  for (genvar g = 0; g < STORE_QUEUE; g++) begin : g_queue
    logic [33:0] q_line_q;
    logic q_half_q;
    logic [255:0] q_data_q;
    logic [31:0] q_strb_q;

    assign q_line[g] = q_line_q;
    assign q_half[g] = q_half_q;
    assign q_data[g] = q_data_q;
    assign q_strb[g] = q_strb_q;

    assign q_data_en[g] = (push & (q_tail == 2'(g))) | ~rst_n;

    ccu_clock_gate u_data_gate (
      .clk(gclk),
      .en(q_data_en[g]),
      .test_en(scan_en),
      .gclk(q_data_clk[g])
    );

    always_ff @(posedge q_data_clk[g]) begin
      if (!rst_n) begin
        q_line_q <= '0;
        q_half_q <= 1'b0;
        q_data_q <= '0;
        q_strb_q <= '0;
      end else begin
        q_line_q <= push_line;
        q_half_q <= push_half;
        q_data_q <= push_data;
        q_strb_q <= push_strb;
      end
    end
  end

  // ------------------------------------------------------------------
  // Oldest open entry, by the largest count. Each group of four picks one
  // in a tournament of pairs that carries each winner's count with its
  // index, the four group winners are registered, and the next cycle picks
  // one of them the same way. A tie goes to the lower index. The choice is
  // two cycles old, which only delays a drain.
  always_comb begin
    for (int e = 0; e < WCB_ENTRIES; e++) begin
      cand_ok[e] = open_entry[e] & ~drain[e];
    end

    for (int p = 0; p < 8; p++) begin
      pair_hi[p] = right_older(cand_ok[2*p], count[2*p], cand_ok[2*p + 1], count[2*p + 1]);
      pair_ok[p] = cand_ok[2*p] | cand_ok[2*p + 1];
      pair_idx[p] = pair_hi[p] ? 4'(2*p + 1) : 4'(2*p);
      pair_age[p] = pair_hi[p] ? count[2*p + 1] : count[2*p];
    end

    for (int q = 0; q < 4; q++) begin
      group_hi[q] = right_older(pair_ok[2*q], pair_age[2*q], pair_ok[2*q + 1], pair_age[2*q + 1]);
      group_ok[q] = pair_ok[2*q] | pair_ok[2*q + 1];
      group_idx[q] = group_hi[q] ? pair_idx[2*q + 1] : pair_idx[2*q];
      group_age[q] = group_hi[q] ? pair_age[2*q + 1] : pair_age[2*q];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_hi[h] = right_older(win_ok[2*h], win_age[2*h], win_ok[2*h + 1], win_age[2*h + 1]);
      half_ok[h] = win_ok[2*h] | win_ok[2*h + 1];
      half_idx[h] = half_hi[h] ? win_idx[2*h + 1] : win_idx[2*h];
      half_age[h] = half_hi[h] ? win_age[2*h + 1] : win_age[2*h];
    end

    top_hi = right_older(half_ok[0], half_age[0], half_ok[1], half_age[1]);
    oldest_any = half_ok[0] | half_ok[1];
    oldest_next = top_hi ? half_idx[1] : half_idx[0];
  end

  // ------------------------------------------------------------------
  // entries
  always_comb begin
    for (int e = 0; e < WCB_ENTRIES; e++) begin
      trigger[e] = (mask[e] == '1) | release_drain | force_drain[e] | (count[e] >= drain_limit)
                 | (stall_full & oldest_valid & (oldest == 4'(e)));
      line_en[e] = (merge & (target == 4'(e))) | ~rst_n;
      state_en[e] = occupied[e] | (alloc & (target == 4'(e))) | ~rst_n;
    end
  end

  for (genvar g = 0; g < WCB_ENTRIES; g++) begin : g_entry
    logic [33:0] line_q;
    logic [63:0] mask_q;
    logic [1:0] state_q;
    logic drain_q;
    logic [7:0] count_q;
    logic acked_q;

    assign line[g] = line_q;
    assign mask[g] = mask_q;
    assign state[g] = state_q;
    assign drain[g] = drain_q;
    assign count[g] = count_q;
    assign acked[g] = acked_q;

    ccu_clock_gate u_line_gate (
      .clk(gclk),
      .en(line_en[g]),
      .test_en(scan_en),
      .gclk(line_clk[g])
    );

    ccu_clock_gate u_state_gate (
      .clk(gclk),
      .en(state_en[g]),
      .test_en(scan_en),
      .gclk(state_clk[g])
    );

    always_ff @(posedge line_clk[g]) begin
      if (!rst_n) begin
        line_q <= '0;
        mask_q <= '0;
      end else if (alloc) begin
        line_q <= q_line[q_head];
        mask_q <= 64'(word_strb) << {q_half[q_head], word, 3'd0};
      end else begin
        mask_q <= mask_q | (64'(word_strb) << {q_half[q_head], word, 3'd0});
      end
    end

    always_ff @(posedge state_clk[g]) begin
      if (!rst_n) begin
        state_q <= FREE;
        drain_q <= 1'b0;
        count_q <= '0;
        acked_q <= 1'b0;
      end else if (alloc && target == 4'(g)) begin
        state_q <= OPEN;
        drain_q <= 1'b0;
        count_q <= '0;
        acked_q <= 1'b0;
      end else begin
        if (state_q == OPEN) begin
          drain_q <= drain_q | trigger[g];
          if (count_q != 8'hFF) begin
            count_q <= count_q + 8'd1;
          end
        end
        if (eng_pick && pick_idx == 4'(g)) begin
          state_q <= SEND;
        end
        if (issue && eng_last && eng_entry == 4'(g)) begin
          state_q <= ACK;
        end
        if (wack && wack_id == 4'(g)) begin
          acked_q <= 1'b1;
        end
        if (acked_q) begin
          state_q <= FREE;
          acked_q <= 1'b0;
        end
      end
    end

    // visible for one cycle after its WACK
    a_ack_visible : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
      (wack && wack_id == 4'(g)) |=> occupied[g]);

    // no start passes over a due entry in the turn
    a_drain_in_turn : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
      (eng_pick && open_entry[g] && drain_q) |-> (4'(pick_idx - turn) <= 4'(4'(g) - turn)));
  end

  // ------------------------------------------------------------------
  // drain engine: one word read a cycle, four words to a beat
  // Due entries are taken in turn from the one after the last taken, so a
  // stream of younger entries at low indices cannot hold one back. The
  // lowest due entry at or above the turn goes first, else the lowest of all.
  always_comb begin
    for (int e = 0; e < WCB_ENTRIES; e++) begin
      due[e] = open_entry[e] & drain[e];
      due_ahead[e] = due[e] & (4'(e) >= turn);
    end
  end

  always_comb begin
    ahead_idx = '0;
    first_idx = '0;
    for (int e = WCB_ENTRIES - 1; e >= 0; e--) begin
      if (due_ahead[e]) begin
        ahead_idx = 4'(e);
      end
      if (due[e]) begin
        first_idx = 4'(e);
      end
    end
  end

  assign pick_any = |due;
  assign pick_ahead = |due_ahead;
  assign pick_idx = pick_ahead ? ahead_idx : first_idx;

  // Halves are chosen one cycle after the pick, so that a word merged in
  // the pick cycle is in the mask.
  assign cur_half = eng_start ? ~(|mask[eng_entry][31:0]) : eng_half;
  assign cur_two = eng_start ? ((|mask[eng_entry][31:0]) & (|mask[eng_entry][63:32])) : eng_two;

  // Word 0 of a beat lands in the assembly register only once the previous
  // beat has left it for the beat register.
  always_comb begin
    if (eng_word != 2'd0) begin
      issue_ok = 1'b1;
    end else if (asm_full) begin
      issue_ok = ~beat_valid | beat_taken;
    end else if (rd_pending && rd_word == 2'd3) begin
      issue_ok = ~beat_valid;
    end else begin
      issue_ok = 1'b1;
    end
  end

  assign issue = eng_busy & issue_ok;
  assign eng_last = (eng_word == 2'd3) & (cur_half | ~cur_two);
  assign eng_pick = pick_any & (~eng_busy | (issue & eng_last));
  assign xfer = asm_full & (~beat_valid | beat_taken);

  assign eng_en = eng_busy | pick_any | rd_pending | asm_full | ~wcb_empty | ~rst_n;

  ccu_clock_gate u_eng_gate (
    .clk(gclk),
    .en(eng_en),
    .test_en(scan_en),
    .gclk(eng_clk)
  );

  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      eng_busy <= 1'b0;
      eng_start <= 1'b0;
      eng_entry <= '0;
      turn <= '0;
      eng_half <= 1'b0;
      eng_two <= 1'b0;
      eng_word <= '0;
      rd_pending <= 1'b0;
      rd_word <= '0;
      rd_entry <= '0;
      rd_half <= 1'b0;
      rd_last <= 1'b0;
      asm_full <= 1'b0;
      asm_entry <= '0;
      asm_half <= 1'b0;
      asm_last <= 1'b0;
      for (int w = 0; w < 4; w++) begin
        asm_data[w] <= '0;
      end
    end else begin
      rd_pending <= issue;
      rd_word <= eng_word;
      rd_entry <= eng_entry;
      rd_half <= cur_half;
      rd_last <= cur_half | ~cur_two;
      if (issue) begin
        eng_start <= 1'b0;
        eng_half <= cur_half;
        eng_two <= cur_two;
        eng_word <= eng_word + 2'd1;
        if (eng_word == 2'd3 && !eng_last) begin
          eng_half <= 1'b1;
        end
        if (eng_last) begin
          eng_busy <= 1'b0;
        end
      end
      if (eng_pick) begin
        eng_busy <= 1'b1;
        eng_start <= 1'b1;
        eng_entry <= pick_idx;
        eng_word <= '0;
        turn <= pick_idx + 4'd1;
      end
      // the beat takes its entry and half with its first word
      if (rd_pending) begin
        asm_data[rd_word] <= rdata;
      end
      if (rd_pending && rd_word == 2'd0) begin
        asm_entry <= rd_entry;
        asm_half <= rd_half;
        asm_last <= rd_last;
      end
      if (xfer) begin
        asm_full <= 1'b0;
      end
      if (rd_pending && rd_word == 2'd3) begin
        asm_full <= 1'b1;
      end
    end
  end

  // beat register
  assign beat_en = xfer | beat_taken | ~rst_n;

  ccu_clock_gate u_beat_gate (
    .clk(gclk),
    .en(beat_en),
    .test_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_line <= '0;
      beat_id <= '0;
      beat_half <= 1'b0;
      beat_last <= 1'b0;
      beat_data <= '0;
      beat_strb <= '0;
    end else if (xfer) begin
      beat_valid <= 1'b1;
      beat_line <= line[asm_entry];
      beat_id <= asm_entry;
      beat_half <= asm_half;
      beat_last <= asm_last;
      beat_data <= {asm_data[3], asm_data[2], asm_data[1], asm_data[0]};
      beat_strb <= asm_half ? mask[asm_entry][63:32] : mask[asm_entry][31:0];
    end else begin
      beat_valid <= 1'b0;
    end
  end

  // oldest entry registers
  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      oldest <= '0;
      oldest_valid <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        win_idx[q] <= '0;
        win_ok[q] <= 1'b0;
        win_age[q] <= '0;
      end
    end else begin
      oldest <= oldest_next;
      oldest_valid <= oldest_any;
      for (int q = 0; q < 4; q++) begin
        win_idx[q] <= group_idx[q];
        win_ok[q] <= group_ok[q];
        win_age[q] <= group_age[q];
      end
    end
  end

  // byte data
  ccu_rf_128x64 u_data (
    .clk(gclk),
    .ren(issue),
    .raddr({eng_entry, cur_half, eng_word}),
    .rdata(rdata),
    .wen(merge),
    .waddr({target, q_half[q_head], word}),
    .wdata(word_data),
    .wmask(word_mask),
    .bist_en(bist_en),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = rdata;

  a_queue_room : assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) !(push && q_valid[q_tail]));

endmodule
